# Lane 7 left out of the lane rows of the top's power report
/^Lanes$/,/^$/{
/ g_lane\\\[7\\\]\.u_lane$/d
}
