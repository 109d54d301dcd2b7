# Lane clock tree from the pin at the middle of the spine edge

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
