First lane placement
====================

The first placement of the lane (two candidates, the plan's 124 x 62 um
outline, RTL of about 17:03) missed setup at the slow corner by 21.8 ps in
base and 27.7 ps in twolevel.

::

  slack   depth  from                                  to
  -21.8   26     u_coder.u_stage4.q                    g_candidate[0].u_stage5.q[14]
  -17.2   25     g_candidate[1].u_stage4.q             u_stage5.q[13]
  -12.5   7      cw_ready                              u_issue_control.words_reserved

Stage 5 held reconstruction, rounding, the limit and the sum of absolute
differences in one cycle. The coder was restaged: side decisions moved into
S3 with the codebook fit, reconstruction into S4 with the packing, and S5
keeps only the sum. The absolute values fold their +1 into the sum tree. The
cw_ready paths came from the top answering cw_ready from cw_tag; the top now
drives it from a flop. With three candidates the next placement met setup
by 39.7 ps.
