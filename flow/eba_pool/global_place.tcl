# after global placement
# The port buffering passes scan_en by, as case analysis holds it in the
# functional constraints. It gets its own input buffer here, and the repair
# step builds the tree behind it.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_input \
  -net_name scan_en_tree
