violation type: Short
	srcs: net:_14520_ net:_14521_
	bbox = ( 60.12, 111.48 ) - ( 60.16, 111.52 ) on Layer M2
