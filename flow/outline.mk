# ------------------------------------------------------------------------------
# outline.mk
# Outline of release 1.0, kept by later releases
# ------------------------------------------------------------------------------

# Written by scripts/outline.py from the synthesis report of release 1.0
# (commit 6d4d5c7): cells 575876 um2, after scan 683151 and growth 8%, macros
# 362474 um2, L-shaped core 2205995 um2 at 49.9% used. A later release is a
# drop-in replacement, so it keeps this outline whatever its own cell area;
# make outline_estimate gives what the script sizes for the current RTL.
export DIE_AREA   = 0 0 2185.920 1296.540
export CORE_AREA  = 10.080 11.340 2175.840 1285.200
export NOTCH_AREA = 1217.280 725.760 2185.920 1296.540
