utl::info FLW 950 "no spare cells"
