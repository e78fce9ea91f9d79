# Tool commands and their common options, for the Makefile

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# placement and routing, one Tcl script a stage
PNR := laypnr -exit

# pictures and other open-tool steps
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
KLAYOUT := klayout -zz

# equivalence
EQUIV := eqcheck
EQUIV_REF := gatesyn ref
EQUIV_JOB := tools/eqcheck.yml.in

# simulation
SIM := poppy sim
SIM_TOP := --top
SIM_THREADS := --threads 4

# netlists with the kit's cell models, specify blocks left out
SIM_GATES := -nospecify

# the simulator's own warning lines, left out where a log's last line counts
SIM_WARNING := ^poppy: warning
