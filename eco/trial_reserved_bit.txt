# Reserved bit 56 of the result word from a spare AND2. Its inputs stay on the
# cluster's LO tie net, so its output is 0 as the conb_1 that fed the port
# buffer was, and the function is unchanged.
spare spare_fab_02_and2
cut _139253_/A
join spare_fab_02_and2/X _139253_/A
