Noise buffers at the top
========================

The router's repair at the top inserted 3,147 buffers against crosstalk on
nets into and over the lanes, which no limit asks for, and crowded the
column between the lanes and the write buffer. The cure is turned off in the
layout tool's setup. Repair then found no slew, capacitance or fanout
violation, and global routing reported no overflow.
