# Placed design whose SDFHx1 scan flip-flops are all SDFHx4, which fills the core past the ceiling of the placement density
# expect: utilization: the placed design fills [0-9.]+% of the core, over the ceiling of 70\.0%
s/ SDFHx1_ASAP7_75t_L / SDFHx4_ASAP7_75t_L /
