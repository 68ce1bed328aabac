violation type: Metal Spacing
	srcs: net:_058267_ 
	bbox = (103.1990, 67.8420) - (103.2070, 67.8600) on Layer M2
violation type: Lef58EolKeepOut
	srcs: net:_081565_ net:_081566_ 
	bbox = (103.7520, 84.7130) - (103.7700, 84.7150) on Layer M3
violation type: Metal Spacing
	srcs: net:clk_leaf 
	bbox = (140.0000, 20.0000) - (140.0080, 20.0180) on Layer M2
