# A spare buffer in front of the D input of bit 1 of the result FIFO's read
# pointer (clk_fab). A buffer keeps the function. In the spares stage's layout
# the port buffer of res_data[56] stands about 420 um from the nearest spare
# AND2 (spare_fab_02), beyond the stage's 250 um reach, so the release takes
# this change in place of eco/trial_reserved_bit.txt.
spare spare_fab_01_buf
cut u_result_fifo.read_binary_q\[1\]$_SDFF_PP0_/D
join spare_fab_01_buf/A _126682_/Y
join spare_fab_01_buf/X u_result_fifo.read_binary_q\[1\]$_SDFF_PP0_/D
