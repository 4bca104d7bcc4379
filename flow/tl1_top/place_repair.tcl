# LONG WIRES
# Repair after global placement buffers for slew alone, which leaves the long wires between the
# partitions on chains of small buffers. A setup repair here buffers them for time, as the
# clock tree step would, so that the placed timing shows what the floorplan allows.
repair_timing -setup -verbose
