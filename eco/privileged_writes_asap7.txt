# Release 1.3.1 on the ASAP7 layout of release 1.3: pslverr also for a write with pprot[0] at 0, which
# then writes nothing (specification, section Engineering change of release 1.3.1)
#
#   pslverr next = start next | (psel & pwrite & !pprot[0])
#
# pprot[0] takes the buffer of the island nearest its pin. Each gate takes the island with the least wire
# to its pins among those that keep a spare of its function after the change, so that the north band
# keeps its reach for every function of which an island holds two, and the slack of the paths pays for
# the longer wires. net9548 and net9567 are psel and pwrite behind their input buffers, and
# u_apb_regs._117_ is the register's start next state.
#
# instance                        pin  net

# port buffer
spare_north_0_3_buf_0             A    pprot[0]
spare_north_0_3_buf_0             Y    eco_privileged

# psel & pwrite & !pprot[0]
spare_north_0_1_nand2_0           A    net9548
spare_north_0_1_nand2_0           B    net9567
spare_north_0_1_nand2_0           Y    eco_write_n
spare_north_0_2_nor2_0            A    eco_write_n
spare_north_0_2_nor2_0            B    eco_privileged
spare_north_0_2_nor2_0            Y    eco_unprivileged_write

# or with the start next state
spare_north_0_1_nor2_1            A    u_apb_regs._117_
spare_north_0_1_nor2_1            B    eco_unprivileged_write
spare_north_0_1_nor2_1            Y    eco_error_n
spare_north_0_1_inv_0             A    eco_error_n
spare_north_0_1_inv_0             Y    eco_error

# the register's data pin moves to the new next state
u_apb_regs.pslverr$_SDFF_PP0_     D    eco_error
