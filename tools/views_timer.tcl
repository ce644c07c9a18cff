# Sourced by flow/scripts/views.tcl before the timing model is written (run 041).
# laypnr times a signal that reaches two inputs of one gate as switching them together,
# which makes the gate faster than its tables; OpenSTA, which times the block for the
# hand-off check and the chip, takes the inputs one at a time. With laypnr's way the
# model of db_data[7], which drives A2 and A3 of one AO32, asked 14.6 ps more hold than
# the block at SS_eol (run 041). The models are written with the inputs timed one by one.
set_joint_inputs 0
