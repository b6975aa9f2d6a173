# Electrical limits

# The kit's Liberty already limits fanout to 8, but synthesis buffers only for a limit on the design
set_max_fanout 8 [current_design]
