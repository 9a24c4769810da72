# Release 1.4: a flush drops the plateau test in flight
#
# The control's SEARCH transition takes the net _06475_, which is low when
# a valid plateau test passes in search. Its driver moves to a new net, and
# a spare NOR2 with ctrl_flush (the inverter _23778_ at the flush register)
# and a spare inverter drive _06475_ again, high while the flush runs.

# Spares
spare below_r1_c0 nor2_0
spare below_r1_c0 inv_0

# Cells of release 1.3 that the change rewires
check _24258_ OR3x1_ASAP7_75t_L
check _23778_ INVxp67_ASAP7_75t_L

# Connections
connect _24258_ Y plateau_test_n
connect spare_below_r1_c0_nor2_0 A plateau_test_n
connect spare_below_r1_c0_nor2_0 B _05994_
connect spare_below_r1_c0_nor2_0 Y plateau_test_kept
connect spare_below_r1_c0_inv_0 A plateau_test_kept
connect spare_below_r1_c0_inv_0 Y _06475_

# Routing layers of the touched nets: M7 and above stay as release 1.3 has them
layers M2 M6
