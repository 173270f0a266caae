# The top's segment of chain 1 said to follow the first slice, not the last
s/^1 - block u_slice1 /1 - block u_slice0 /
