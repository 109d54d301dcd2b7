/^Into the SRAMs/d
