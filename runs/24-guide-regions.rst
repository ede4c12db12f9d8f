Run 24: guide regions in place of fences
========================================

This run set the region type to SUGGESTED (a guide) through
``PLACE_REGION_TYPE``, and changed nothing else against run 23. Working tree
on 393161a.

Placement came out identical to run 23, cell for cell: the two placed DEFs
differed in no PLACED or FIXED line, and the placement timing and the list of
nets across the TX row were the same. The placer and the legalizer treat
both region types alike, so the run was stopped after placement and not
routed. A trial on the floorplan database with global placement alone
(without timing or legalization) put 79 port buffers inside the south
guide, so at least the legalizer keeps such cells out.
The type stays SUGGESTED, which is what the regions are meant as.
