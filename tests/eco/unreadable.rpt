violation type: Metal Spacing
	srcs: net:_058267_
	box (103.1990, 67.8420) on Layer M2
