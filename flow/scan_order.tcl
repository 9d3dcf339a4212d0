utl::info FLW 940 "chains kept in the order of their stitching"
