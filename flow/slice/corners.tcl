# slow and fast corners, so that repair sees hold at the fast one
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
