# Cells that the partitions' flow may not choose
# The platform sets DONT_USE_CELLS itself, so our list must come from the
# command line. DFFHQx4 is barred because it has no scan twin, and the scan
# flops are placed only by our own scan script.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
