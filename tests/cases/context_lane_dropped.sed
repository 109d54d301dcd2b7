# The context of lane 7 without any of the top's wires
/^box {g_lane\[7\]\.u_lane} /d
