Memory clock pins
=================

The clock tree builder put the register files' clock pins (25 fF each) on a
register leaf, which clocked the memories about 100 ps late and needed 1,829
hold buffers in the lane, most of them on memory inputs. The memory clock
pins are now held off the tree and driven by a BUFx12f of their own one
stage above the nearest register leaf. The lane then needed 550 hold buffers.
