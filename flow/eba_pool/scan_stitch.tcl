# after the first global placement: two chains, north half and south half
source flow/scripts/scan_chains.tcl
stitch_scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} 2.16 *sync* BUFx2_ASAP7_75t_R \
  $::env(RESULTS_DIR)/scan_chains.txt
