# Revision C in spare cells: gate edits on revision B's routed layout
#
# Nets of revision B that the change reuses, by name or by a pin on them:
#   _012690_ IRQ_ENABLE decode, its write enable at _061696_/A2
#   _024973_ IRQ_STATUS decode, _024980_ its write strobe
#   ahb_hwdata[5] inverted near the register file, at _055660_/A
#   irq's present register input (the OR of the four old bits)
#   _041966_ one active-low group of ahb_hrdata[5]'s read terms (a41oi A3)
#   the core reset of the IRQ registers, at irq_status[4]
# Unused inputs of a taken spare stay on its cluster's tie-low net, so an
# o21ai with A2 low is a NAND and an a21oi with B1 low is a NAND.

set rv {u_peak_tracker.result_valid}
set d0 {u_peak_tracker.result_delay[0]}
set d1 {u_peak_tracker.result_delay[1]}
set d2 {u_peak_tracker.result_delay[2]}
set d3 {u_peak_tracker.result_delay[3]}
set d4 {u_peak_tracker.result_delay[4]}
set enable_write [net_of _061696_ A2]
set hwdata5_n [net_of _055660_ A]
set irq_old [net_of {u_regfile.irq$_DFF_PN0_} D]
set reset [net_of {u_regfile.irq_status[4]$_DFF_PN0_} RESET_B]

# new registers
take spare_25_flop_0
take spare_25_flop_1
register spare_25_flop_0 {u_regfile.irq_status[5]$_DFF_PN0_}
register spare_25_flop_1 {u_regfile.irq_enable[5]$_DFFE_PN0P_}
connect spare_25_flop_0 RESET_B $reset
connect spare_25_flop_1 RESET_B $reset

# Each flop keeps its own output for its chain; a strong spare buffer
# carries it to the logic in three clusters.
take spare_25_buf
take spare_21_buf
connect spare_25_buf A [net_of spare_25_flop_0 Q]
connect spare_25_buf X revc_status5
connect spare_21_buf A [net_of spare_25_flop_1 Q]
connect spare_21_buf X revc_enable5
set status revc_status5
set enable revc_enable5

# EDGE in the cluster nearest the tracker's result registers, so each of
# them drives one short branch: result_valid and the pair at d = 0 or
# d = 22 (d0 and d3 low, d1 and d2 both equal to d4). The mux is an XNOR
# of d2 and d4, the a21oi with both A pins on d0 a NOR of d0 and d3, and
# the strong buffer drives EDGE across to the register file.
take spare_43_inv_1
take spare_43_mux2
take spare_43_xor2
take spare_43_nand2
take spare_43_nor2
take spare_43_a21oi
take spare_43_o21ai
take spare_43_inv_0
take spare_43_buf
connect spare_43_inv_1 A $d4
connect spare_43_inv_1 Y revc_d4_n
connect spare_43_mux2 A0 revc_d4_n
connect spare_43_mux2 A1 $d4
connect spare_43_mux2 S $d2
connect spare_43_mux2 X revc_d24_equal
connect spare_43_xor2 A $d1
connect spare_43_xor2 B $d4
connect spare_43_xor2 X revc_d14_differ
connect spare_43_nand2 A $rv
connect spare_43_nand2 B revc_d24_equal
connect spare_43_nand2 Y revc_valid_equal_n
connect spare_43_nor2 A revc_valid_equal_n
connect spare_43_nor2 B revc_d14_differ
connect spare_43_nor2 Y revc_valid_equal
connect spare_43_a21oi A1 $d0
connect spare_43_a21oi A2 $d0
connect spare_43_a21oi B1 $d3
connect spare_43_a21oi Y revc_d03_low
connect spare_43_o21ai A1 revc_valid_equal
connect spare_43_o21ai B1 revc_d03_low
connect spare_43_o21ai Y revc_edge_n
connect spare_43_inv_0 A revc_edge_n
connect spare_43_inv_0 Y revc_edge_near
connect spare_43_buf A revc_edge_near
connect spare_43_buf X revc_edge

# ahb_hwdata[5] again from its inverted copy, whose wiring keeps off met4
take spare_21_inv_1
connect spare_21_inv_1 A $hwdata5_n
connect spare_21_inv_1 Y revc_hwdata5

# IRQ_STATUS[5]: set by EDGE, cleared by a write of 1, the event winning
take spare_25_nand2
take spare_25_a21oi
take spare_25_inv_0
connect spare_25_nand2 A _024980_
connect spare_25_nand2 B revc_hwdata5
connect spare_25_nand2 Y revc_clear5_n
connect spare_25_a21oi A1 $status
connect spare_25_a21oi A2 revc_clear5_n
connect spare_25_a21oi B1 revc_edge
connect spare_25_a21oi Y revc_status5_next_n
connect spare_25_inv_0 A revc_status5_next_n
connect spare_25_inv_0 Y revc_status5_next
connect spare_25_flop_0 D revc_status5_next

# IRQ_ENABLE[5]
take spare_25_mux2
connect spare_25_mux2 A0 $enable
connect spare_25_mux2 A1 revc_hwdata5
connect spare_25_mux2 S $enable_write
connect spare_25_mux2 X revc_enable5_next
connect spare_25_flop_1 D revc_enable5_next

# irq takes bit 5
take spare_21_a21oi
take spare_21_inv_0
connect spare_21_a21oi A1 $status
connect spare_21_a21oi A2 $enable
connect spare_21_a21oi B1 $irq_old
connect spare_21_a21oi Y revc_irq_next_n
connect spare_21_inv_0 A revc_irq_next_n
connect spare_21_inv_0 Y revc_irq_next
connect {u_regfile.irq$_DFF_PN0_} D revc_irq_next

# read data bit 5: one more active-low term into the a41oi's A3 group, in
# the cluster nearest that gate
take spare_27_nand2
take spare_27_o21ai
take spare_27_a21oi
take spare_27_inv_0
take spare_27_nor2
connect spare_27_nand2 A _012690_
connect spare_27_nand2 B $enable
connect spare_27_nand2 Y revc_read_enable5_n
connect spare_27_o21ai A1 _024973_
connect spare_27_o21ai B1 $status
connect spare_27_o21ai Y revc_read_status5_n
connect spare_27_a21oi A1 revc_read_enable5_n
connect spare_27_a21oi A2 revc_read_status5_n
connect spare_27_a21oi Y revc_read5
connect spare_27_inv_0 A _041966_
connect spare_27_inv_0 Y revc_read_group_n
connect spare_27_nor2 A revc_read_group_n
connect spare_27_nor2 B revc_read5
connect spare_27_nor2 Y revc_read_group
connect _093566_ A3 revc_read_group

# ID revision 0x0B to 0x0C at the tie cells' pins: the decode input of
# bit 0's read term takes a low tie, since revision B's ECO made its other
# input read_phase and removed bit 0's own tie cell; bits 1 and 2 move to
# the other output of their cells
connect _073683_ B1 _005516_
set bit1 [net_of u_regfile.u_revision.u_tie_1 HI]
disconnect u_regfile.u_revision.u_tie_1 HI
connect u_regfile.u_revision.u_tie_1 LO $bit1
set bit2 [net_of u_regfile.u_revision.u_tie_2 LO]
disconnect u_regfile.u_revision.u_tie_2 LO
connect u_regfile.u_revision.u_tie_2 HI $bit2
