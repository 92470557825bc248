# Rehearsal change of the strip, mapped onto spare groups 09 and 07 beside the m_axis pins
# Cones read from the resynthesised netlist (eco/rehearsal/cones/cse.txt):
#   rehearsal_toggle.D = AND2(rst_n, XNOR2(rehearsal_toggle.QN, AND2(m_axis_tvalid, m_axis_tready)))
#   m_axis_tdata[0]    = XOR2(rehearsal_toggle.QN, output_data[0].QN)
# The toggle is the spare flop spare_g09_SDFHx1_0, whose QN net scan_spare_g09_SDFHx1_0 also
# carries its scan chain. Nets of the release layout (read on its 6_final.odb):
#   net6834            m_axis_tvalid, the inverter of the tvalid register's QN into the port buffer
#   u_streamer/net9003 m_axis_tready behind its port buffer (input6681), two hold buffers before
#                      it and one after it (hold9008), as the streamer itself takes it
#   net5772            the streamer's rst_n behind the reset tree (26 sinks at x 347 to 350 um)
#   u_streamer/_0093_  the QN of the register of bit 0 (output_data[0], m_axis_tdata[0] in the
#                      frozen RTL)
#   output6770         the m_axis_tdata[0] port buffer
# The toggle's next state is built in group 09, which lies 13 to 25 um from m_axis_tvalid,
# m_axis_tready and rst_n; only the toggle's QN crosses to group 07 beside the data pin.
# Earlier maps: all in group 07 put 70 um of wire on m_axis_tready and 8 skid-buffer paths up to
# 8.2 ps past their budget; the NAND2 alone in group 09 sent the beat net 50 um to group 07 and
# left a V5 cut spacing violation on it. Taken before hold9008 (net6680), m_axis_tready reached
# the toggle 4.7 ps too early for hold at FF, since the spare flop's leaf clock arrives late.

# Beat taken, inverted
net rehearsal_beat_n
connect spare_g09_NAND2x1_0 A net6834
connect spare_g09_NAND2x1_0 B u_streamer/net9003
connect spare_g09_NAND2x1_0 Y rehearsal_beat_n

# Next toggle: (toggle XOR beat) AND rst_n
net rehearsal_toggle_next_n
connect spare_g09_XNOR2x2_0 A scan_spare_g09_SDFHx1_0
connect spare_g09_XNOR2x2_0 B rehearsal_beat_n
connect spare_g09_XNOR2x2_0 Y rehearsal_toggle_next_n
net rehearsal_reset
connect spare_g09_INVx1_0 A net5772
connect spare_g09_INVx1_0 Y rehearsal_reset
net rehearsal_toggle_next
connect spare_g09_NOR2x1_0 A rehearsal_toggle_next_n
connect spare_g09_NOR2x1_0 B rehearsal_reset
connect spare_g09_NOR2x1_0 Y rehearsal_toggle_next
connect spare_g09_SDFHx1_0 D rehearsal_toggle_next

# Bit 0 of the stream
net rehearsal_tdata0
connect spare_g07_XOR2x2_0 A u_streamer/_0093_
connect spare_g07_XOR2x2_0 B scan_spare_g09_SDFHx1_0
connect spare_g07_XOR2x2_0 Y rehearsal_tdata0
connect output6770 A rehearsal_tdata0
