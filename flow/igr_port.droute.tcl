# Port partition detailed-routing settings (the detailed routing and route
# repair stages only)

# Detailed routing stops after 14 rounds. P19's router left 153 markers after
# its 13th round (round 12), 151 and 150 after the next two at ten minutes
# each on one thread; the route repair stage (flow/route_fix.tcl) takes what
# is left
set route_end_iter 14

# Route repair: P20's markers from round 9 on all lay in one spot of about
# 9 x 14 um at the south mouth of the west pin street of the north bank row
# (x 21 to 30 um, y 240 to 254 um), where the middle band's logic meets the
# street. The cells within 2 um of a marker take a site of padding on each
# side, with the cells within 5 um free to move
set route_fix_spread_um 2.0
set route_fix_free_um 5.0
