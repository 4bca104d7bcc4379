# NETS INTO AND OVER THE PARTITIONS
# The router's repair buffers nets into and over hardened blocks against crosstalk by default.
# No sign-off limit asks for it, and in release 1.0.1 it put 4,592 buffers into the top after
# detailed routing alone (RSZ-9972). The setting is kept in the database.
set_signoff_parts -noise_cures 0

source [file join [file dirname [info script]] hold_repair.tcl]
