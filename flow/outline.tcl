# Top row geometry

# The top is 2.5:1 and holds, west to east, a strip, four partitions with a
# channel between each pair, and a second strip. The partition margin keeps
# top-level routing above and below the row.
set aspect_ratio 2.5
set partition_margin 4.32
set channel_width 11.664
set strip_width 45.0
set min_strip_width 40.0
