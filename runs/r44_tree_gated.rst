r44: the clock tree on the gated netlist
========================================

The tree built for power met its aims on release 1.1's placement (r43),
where the only gates were those of the arrays, power units and code
tables. On the gated netlist its first form failed sign-off's
``electrical`` and ``clocks`` (r43). Each run below is the whole layout
flow from the gated RTL, judged with sign-off's ``slack``, ``electrical``
and ``clocks`` groups and the own clock report at ss.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - sign-off
     - setup, hold (ns)
     - insertion, port-register skew at ss (ns)
   * - r43 integration
     - register gates as peers of the leaf buffers, each driving its
       bank or its bank's leaves
     - ``electrical`` FAIL (56 pins over 0.75 ns at ss behind the fine
       array's pass and settings gates, the coarse array's settings gate
       and a window gate), ``clocks`` FAIL (9 clock pins over 150 ps at
       tt)
     - +0.829, +0.098
     - 3.803, 0.321
   * - second tree (a side branch, four candidates)
     - every gate with two or more leaves hung at the trunk's end or
       behind its array's gate, with a subtree of its own
     - best candidate: ``electrical`` and ``slack`` pass, ``clocks``
       FAIL (12 clock pins up to 162.7 ps at tt); another missed setup
       by 0.141 ns on ``ahb_hresetn`` into a lifted register gate
     - +0.474, +0.112
     - 3.858, 0.873
   * - r44 first
     - the tree builder gives a subtree to each register gate whose
       leaves lie more than 250 um apart, still fed at the leaves; wide
       banks of few flops get leaves; leaves still over their slew behind
       the tree are halved
     - ``electrical`` and ``slack`` pass, ``clocks`` FAIL on port skew
       (0.609 ns against 0.5, 5 of 453 port registers)
     - +0.471, +0.082
     - 3.712, 1.079
   * - r44 (kept, commit bf048b3)
     - an ungated gate whose bank spans more than 250 um becomes a trunk
       gate; a nested one hangs on its array gate's output beside it,
       with its own subtree
     - ``electrical``, ``slack`` and ``clocks`` pass
     - +0.767, +0.099
     - 3.519, 0.680

Fed at the leaves, a spread gate's bank came out a whole subtree (about
1 ns) later than its neighbours, which the trim below cannot take back,
since it only adds delay. Hung at the top of its parent's subtree, the
gate's own subtree stands in for the parent's, and the bank lands with
the rest. Three nested gates hang so (the fine array's settings and pass
gates and the coarse array's settings gate), and eight ungated register
gates became trunk gates (16 in all, against 8).

The insertion is 0.02 ns over the 3.5 ns aim and the own report's
port-register skew (0.680 ns, from ``u_sample_ram_2.read_data[21]`` at
3.141 ns to a Farrow register of the fine array at 3.820 ns) is over the
0.30 ns aim. Sign-off's own port-skew limit of 0.5 ns passed. Both aims
stay open.
