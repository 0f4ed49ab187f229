# a square core, which the floorplan check must refuse
# cells 6500.0 um2, macros 2247.2 um2, core 124.956 x 124.956 um, utilization 56.0%
export DIE_AREA = 0 0 127.116 127.116
export CORE_AREA = 1.080 1.080 126.036 126.036
