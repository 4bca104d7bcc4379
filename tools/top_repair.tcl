# NETS INTO AND OVER THE PARTITIONS
# The router's repair buffers nets into and over hardened blocks against crosstalk by default.
# No sign-off limit asks for it, and in release 1.0.1 it put 4,592 buffers into the top after
# detailed routing alone (RSZ-9972). The setting is kept in the database.
set_signoff_parts -noise_cures 0

# HOLD
# The hold repair also pads ends that already meet its margin. It put 3,910 hold buffers on 50
# failing ends after detailed routing in release 1.0.1. The top's repairs mend only the ends
# that miss the margin.
set ::hold_repair_args [list -hold_missed_only]
