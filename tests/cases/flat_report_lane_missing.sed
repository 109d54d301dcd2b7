# Lane 7 left out of the plane bus table of a flat timing report
/^  P1 to P2, through each lane's plane pins$/,/^$/{
/^  g_lane\[7\]\.u_lane /d
}
