# Port partition route repair settings (the route repair stage only)

# P20's markers from the router's round 9 on all lay in one spot of about
# 9 x 14 um at the south mouth of the west pin street of the north bank row
# (x 21 to 30 um, y 240 to 254 um), where the middle band's logic meets the
# street. The cells within 2 um of a marker take a site of padding on each
# side, with the cells within 5 um free to move
set route_fix_spread_um 2.0
set route_fix_free_um 5.0
