# Global routing resources, read by the global route stage and the congestion
# picture. Kept apart from the clock tree settings so that a change here reruns
# the stages from global route on, not the clock tree.
# M2 carries the followpin rails and most pin access, so global routing leaves
# it more room than the layers above. Raising M2 from 0.45 to 0.6 and M3 from
# 0.3 to 0.35 moved a quarter of the M2 demand up, with no overflow and 1.9%
# more wire (runs, routing resources).
set route_adjustments {M2 0.6 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
