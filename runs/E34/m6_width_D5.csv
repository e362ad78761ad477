# make m6-width on V17 (D5), within make signoff at b2b2785; written by flow/scripts/m6_width.tcl
# M6 rectangles whose height is an even multiple of the minimum width (M6.W.3), over the whole die
# block jesi_rxb, 53655 nets read, 0 rectangles found
net,kind,x_min_um,y_min_um,x_max_um,y_max_um,height_nm
