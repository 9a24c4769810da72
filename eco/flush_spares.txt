# Spares that release 1.4 uses: cluster, cell, master
below_r1_c0 nor2_0 NOR2x1_ASAP7_75t_L
below_r1_c0 inv_0 INVx1_ASAP7_75t_L
