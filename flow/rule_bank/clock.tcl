# clock wires are priced as M5, where the tree is routed. The platform's
# figure is the average of all layers and nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# leaf clusters span up to 60 um. At 40 um the update unit's registers,
# as the written refill places them, took one more level of buffers above
# the clock gates and a tree 23 ps later than the rest of the slice expects.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  {*}[flow::tool_options clock_tree_synthesis]
