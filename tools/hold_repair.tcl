# HOLD
# The hold repair also pads ends that already meet its margin. It put 3,910 hold buffers on 50
# failing ends of the top after detailed routing in release 1.0.1, and 621 on 20 ends of the
# quadrant in release 1.1. Every level's repairs mend only the ends that miss the margin.
set ::hold_repair_args [list -hold_missed_only]
