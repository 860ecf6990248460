# Port partition detailed-routing settings (the detailed routing and route
# repair stages only)

# Detailed routing stops after 14 rounds. P19's router left 153 markers after
# its 13th round (round 12), 151 and 150 after the next two at ten minutes
# each on one thread; the route repair stage (flow/route_fix.tcl) takes what
# is left
set route_end_iter 14
