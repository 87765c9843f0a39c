# Floorplan sized with FLOORPLAN_UTILIZATION at 0.70, which no longer moves the check's target of 65%
# expect: utilization: the floorplan was sized for 70\.0%, the specification's target is 65\.0%
s/"utilization_target": 0\.65,/"utilization_target": 0.7,/
