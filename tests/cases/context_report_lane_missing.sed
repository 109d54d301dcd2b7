# The lanes' context report without lane 7
/^  g_lane\[7\]\.u_lane /d
