# hold margin at global route
# Hold was repaired with its full margin after the tree. At this stage every
# hold cell costs a legalization and an incremental route (about 15 s each on
# this block), so only endpoints within 0.02 ns of a miss are repaired here.
set ::env(HOLD_SLACK_MARGIN) 0.02
