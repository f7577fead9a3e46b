// Zither-EBA: receive-side eager buffer allocator with four pool partitions
module eba_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  // The fabric chain and the pools' chain outputs are joined when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_last,
  input  logic [7:0]   ing_peer,
  input  logic [15:0]  ing_tag,
  input  logic [6:0]   ing_len,

  // credit return
  output logic         crd_valid,
  output logic [7:0]   crd_peer,
  output logic [3:0]   crd_count,

  // egress
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic         egr_last,
  output logic         egr_evict,
  output logic         egr_ecc_err,
  output logic [8:0]   egr_slot,
  output logic [7:0]   egr_peer,
  output logic [15:0]  egr_tag,
  output logic [6:0]   egr_len,
  output logic [2:0]   egr_epoch,

  // match releases
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [8:0]   rel_slot,
  input  logic [7:0]   rel_peer,

  // notices
  output logic         ntf_valid,
  input  logic         ntf_ready,
  output logic         ntf_evicted,
  output logic [8:0]   ntf_slot,
  output logic [7:0]   ntf_peer,
  output logic [15:0]  ntf_tag,
  output logic [6:0]   ntf_len,

  // register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // egress message slots, also the size of the scheduler's reservation
  localparam int MESSAGES = 6;

  // scan chains are stitched into the netlist
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;

  eba_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  eba_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .async_rst_n (fabric_rst_n),
    .rst_n       (fabric_reset_n)
  );

  // pool signals
  logic [3:0]             pool_reset_n;
  logic [3:0]             wr_valid;
  logic                   wr_last;
  logic [6:0]             wr_index;
  logic [255:0]           wr_data;
  logic [1:0]             wr_flip;
  logic [1:0]             wr_flip_word;
  logic [6:0]             wr_flip_bit0;
  logic [6:0]             wr_flip_bit1;
  logic [3:0]             wr_list_valid;
  logic [6:0]             wr_list_index;
  logic [3:0]             rd_valid;
  logic [3:0]             rd_evict;
  logic [3:0][6:0]        rd_index;
  logic [3:0]             rd_peer_ok;
  logic [3:0]             rsp_verdict_valid;
  logic [3:0][1:0]        rsp_verdict;
  logic [3:0]             rsp_valid;
  logic [3:0]             rsp_last;
  logic [3:0]             rsp_keep;
  logic [3:0]             rsp_evict;
  logic [3:0]             rsp_ecc_err;
  logic [3:0][2:0]        rsp_corr_count;
  logic [3:0][2:0]        rsp_uncorr_count;
  logic [3:0][6:0]        rsp_index;
  logic [3:0][255:0]      rsp_data;
  logic [3:0][6:0]        st_offer0;
  logic [3:0][6:0]        st_offer1;
  logic [3:0][1:0]        st_offer_valid;
  logic [3:0]             st_alloc_ack;
  logic [3:0][7:0]        st_free_count;
  logic [3:0][7:0]        st_evicted_count;
  logic [3:0]             st_wdone_valid;
  // the notice unit knows which message each pool is writing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][6:0]        st_wdone_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]             st_evict_req;
  logic [3:0][6:0]        st_evict_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]        pool_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]             cfg_watermark;
  logic [7:0]             cfg_age_limit;
  logic [7:0]             cfg_time;

  // Each pool gets its own registered copy of the core reset, placed near the pool.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      pool_reset_n[p] <= core_reset_n;
    end
  end

  // pools from west to east, pool i holding slots {i, index}
  eba_pool u_pool0 (
    .core_clk          (core_clk),
    .rst_n             (pool_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (pool_scan_out[0]),
    .wr_valid          (wr_valid[0]),
    .wr_last           (wr_last),
    .wr_index          (wr_index),
    .wr_data           (wr_data),
    .wr_flip           (wr_flip),
    .wr_flip_word      (wr_flip_word),
    .wr_flip_bit0      (wr_flip_bit0),
    .wr_flip_bit1      (wr_flip_bit1),
    .wr_list_valid     (wr_list_valid[0]),
    .wr_list_index     (wr_list_index),
    .rd_valid          (rd_valid[0]),
    .rd_evict          (rd_evict[0]),
    .rd_index          (rd_index[0]),
    .rd_peer_ok        (rd_peer_ok[0]),
    .rsp_verdict_valid (rsp_verdict_valid[0]),
    .rsp_verdict       (rsp_verdict[0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_last          (rsp_last[0]),
    .rsp_keep          (rsp_keep[0]),
    .rsp_evict         (rsp_evict[0]),
    .rsp_ecc_err       (rsp_ecc_err[0]),
    .rsp_corr_count    (rsp_corr_count[0]),
    .rsp_uncorr_count  (rsp_uncorr_count[0]),
    .rsp_index         (rsp_index[0]),
    .rsp_data          (rsp_data[0]),
    .st_offer0         (st_offer0[0]),
    .st_offer1         (st_offer1[0]),
    .st_offer_valid    (st_offer_valid[0]),
    .st_alloc_ack      (st_alloc_ack[0]),
    .st_free_count     (st_free_count[0]),
    .st_evicted_count  (st_evicted_count[0]),
    .st_wdone_valid    (st_wdone_valid[0]),
    .st_wdone_index    (st_wdone_index[0]),
    .st_evict_req      (st_evict_req[0]),
    .st_evict_index    (st_evict_index[0]),
    .cfg_watermark     (cfg_watermark),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_time          (cfg_time)
  );

  eba_pool u_pool1 (
    .core_clk          (core_clk),
    .rst_n             (pool_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (pool_scan_out[1]),
    .wr_valid          (wr_valid[1]),
    .wr_last           (wr_last),
    .wr_index          (wr_index),
    .wr_data           (wr_data),
    .wr_flip           (wr_flip),
    .wr_flip_word      (wr_flip_word),
    .wr_flip_bit0      (wr_flip_bit0),
    .wr_flip_bit1      (wr_flip_bit1),
    .wr_list_valid     (wr_list_valid[1]),
    .wr_list_index     (wr_list_index),
    .rd_valid          (rd_valid[1]),
    .rd_evict          (rd_evict[1]),
    .rd_index          (rd_index[1]),
    .rd_peer_ok        (rd_peer_ok[1]),
    .rsp_verdict_valid (rsp_verdict_valid[1]),
    .rsp_verdict       (rsp_verdict[1]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_last          (rsp_last[1]),
    .rsp_keep          (rsp_keep[1]),
    .rsp_evict         (rsp_evict[1]),
    .rsp_ecc_err       (rsp_ecc_err[1]),
    .rsp_corr_count    (rsp_corr_count[1]),
    .rsp_uncorr_count  (rsp_uncorr_count[1]),
    .rsp_index         (rsp_index[1]),
    .rsp_data          (rsp_data[1]),
    .st_offer0         (st_offer0[1]),
    .st_offer1         (st_offer1[1]),
    .st_offer_valid    (st_offer_valid[1]),
    .st_alloc_ack      (st_alloc_ack[1]),
    .st_free_count     (st_free_count[1]),
    .st_evicted_count  (st_evicted_count[1]),
    .st_wdone_valid    (st_wdone_valid[1]),
    .st_wdone_index    (st_wdone_index[1]),
    .st_evict_req      (st_evict_req[1]),
    .st_evict_index    (st_evict_index[1]),
    .cfg_watermark     (cfg_watermark),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_time          (cfg_time)
  );

  eba_pool u_pool2 (
    .core_clk          (core_clk),
    .rst_n             (pool_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (pool_scan_out[2]),
    .wr_valid          (wr_valid[2]),
    .wr_last           (wr_last),
    .wr_index          (wr_index),
    .wr_data           (wr_data),
    .wr_flip           (wr_flip),
    .wr_flip_word      (wr_flip_word),
    .wr_flip_bit0      (wr_flip_bit0),
    .wr_flip_bit1      (wr_flip_bit1),
    .wr_list_valid     (wr_list_valid[2]),
    .wr_list_index     (wr_list_index),
    .rd_valid          (rd_valid[2]),
    .rd_evict          (rd_evict[2]),
    .rd_index          (rd_index[2]),
    .rd_peer_ok        (rd_peer_ok[2]),
    .rsp_verdict_valid (rsp_verdict_valid[2]),
    .rsp_verdict       (rsp_verdict[2]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_last          (rsp_last[2]),
    .rsp_keep          (rsp_keep[2]),
    .rsp_evict         (rsp_evict[2]),
    .rsp_ecc_err       (rsp_ecc_err[2]),
    .rsp_corr_count    (rsp_corr_count[2]),
    .rsp_uncorr_count  (rsp_uncorr_count[2]),
    .rsp_index         (rsp_index[2]),
    .rsp_data          (rsp_data[2]),
    .st_offer0         (st_offer0[2]),
    .st_offer1         (st_offer1[2]),
    .st_offer_valid    (st_offer_valid[2]),
    .st_alloc_ack      (st_alloc_ack[2]),
    .st_free_count     (st_free_count[2]),
    .st_evicted_count  (st_evicted_count[2]),
    .st_wdone_valid    (st_wdone_valid[2]),
    .st_wdone_index    (st_wdone_index[2]),
    .st_evict_req      (st_evict_req[2]),
    .st_evict_index    (st_evict_index[2]),
    .cfg_watermark     (cfg_watermark),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_time          (cfg_time)
  );

  eba_pool u_pool3 (
    .core_clk          (core_clk),
    .rst_n             (pool_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (pool_scan_out[3]),
    .wr_valid          (wr_valid[3]),
    .wr_last           (wr_last),
    .wr_index          (wr_index),
    .wr_data           (wr_data),
    .wr_flip           (wr_flip),
    .wr_flip_word      (wr_flip_word),
    .wr_flip_bit0      (wr_flip_bit0),
    .wr_flip_bit1      (wr_flip_bit1),
    .wr_list_valid     (wr_list_valid[3]),
    .wr_list_index     (wr_list_index),
    .rd_valid          (rd_valid[3]),
    .rd_evict          (rd_evict[3]),
    .rd_index          (rd_index[3]),
    .rd_peer_ok        (rd_peer_ok[3]),
    .rsp_verdict_valid (rsp_verdict_valid[3]),
    .rsp_verdict       (rsp_verdict[3]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_last          (rsp_last[3]),
    .rsp_keep          (rsp_keep[3]),
    .rsp_evict         (rsp_evict[3]),
    .rsp_ecc_err       (rsp_ecc_err[3]),
    .rsp_corr_count    (rsp_corr_count[3]),
    .rsp_uncorr_count  (rsp_uncorr_count[3]),
    .rsp_index         (rsp_index[3]),
    .rsp_data          (rsp_data[3]),
    .st_offer0         (st_offer0[3]),
    .st_offer1         (st_offer1[3]),
    .st_offer_valid    (st_offer_valid[3]),
    .st_alloc_ack      (st_alloc_ack[3]),
    .st_free_count     (st_free_count[3]),
    .st_evicted_count  (st_evicted_count[3]),
    .st_wdone_valid    (st_wdone_valid[3]),
    .st_wdone_index    (st_wdone_index[3]),
    .st_evict_req      (st_evict_req[3]),
    .st_evict_index    (st_evict_index[3]),
    .cfg_watermark     (cfg_watermark),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_time          (cfg_time)
  );

  // unit connections
  logic             core_ready;
  logic             clear_ending;
  logic             credit_request;
  logic [7:0]       credit_peer;
  logic             credit_result;
  logic             credit_pass;
  logic             launch_valid;
  logic [8:0]       launch_slot;
  logic [7:0]       launch_peer;
  logic [15:0]      launch_tag;
  logic [6:0]       launch_len;
  logic [2:0]       launch_epoch;
  logic [1:0]       desc_done;
  logic             notice_return;
  logic             inject_arm;
  logic             inject_double;
  logic [1:0]       inject_word;
  logic [6:0]       inject_bit0;
  logic [6:0]       inject_bit1;
  logic             inject_used;
  logic             frame_error;
  logic             desc_read;
  logic [8:0]       desc_read_slot;
  logic [7:0]       desc_peer;
  logic [15:0]      desc_tag;
  logic [6:0]       desc_len;
  logic [2:0]       desc_epoch;
  logic             credit_read;
  logic [7:0]       credit_read_peer;
  logic             credit_legal;
  logic             side_valid;
  logic [3:0]       side_source;
  logic             side_evict;
  logic             side_keep;
  logic [7:0]       side_peer;
  logic [15:0]      side_tag;
  logic [6:0]       side_len;
  logic [2:0]       side_epoch;
  logic [1:0]       egress_free;
  logic             notice_room;
  logic             evict_grant;
  logic             evict_done;
  logic             evict_notice;
  logic [8:0]       evict_slot;
  logic [7:0]       evict_peer;
  logic [15:0]      evict_tag;
  logic [6:0]       evict_len;
  logic             release_error;
  logic             access_request;
  logic             access_write;
  logic             access_reclaim;
  logic [7:0]       access_peer;
  logic [7:0]       access_weight;
  logic             access_issued;
  logic             access_done;
  logic             access_refused;
  logic [27:0]      access_data;
  logic [9:0]       free_credits;
  logic [8:0]       weight_sum;
  logic             no_credit;
  logic [2:0]       ecc_corrected;
  logic [2:0]       ecc_uncorrected;

  eba_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_last       (ing_last),
    .ing_peer       (ing_peer),
    .ing_tag        (ing_tag),
    .ing_len        (ing_len),
    .credit_request (credit_request),
    .credit_peer    (credit_peer),
    .credit_result  (credit_result),
    .credit_pass    (credit_pass),
    .st_offer0      (st_offer0),
    .st_offer1      (st_offer1),
    .st_offer_valid (st_offer_valid),
    .st_alloc_ack   (st_alloc_ack),
    .st_wdone_valid (st_wdone_valid),
    .wr_valid       (wr_valid),
    .wr_last        (wr_last),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .wr_flip        (wr_flip),
    .wr_flip_word   (wr_flip_word),
    .wr_flip_bit0   (wr_flip_bit0),
    .wr_flip_bit1   (wr_flip_bit1),
    .launch_valid   (launch_valid),
    .launch_slot    (launch_slot),
    .launch_peer    (launch_peer),
    .launch_tag     (launch_tag),
    .launch_len     (launch_len),
    .launch_epoch   (launch_epoch),
    .desc_done      (desc_done),
    .notice_return  (notice_return),
    .inject_arm     (inject_arm),
    .inject_double  (inject_double),
    .inject_word    (inject_word),
    .inject_bit0    (inject_bit0),
    .inject_bit1    (inject_bit1),
    .inject_used    (inject_used),
    .time_now       (cfg_time[2:0]),
    .frame_error    (frame_error)
  );

  eba_desc u_desc (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .read        (desc_read),
    .read_slot   (desc_read_slot),
    .read_peer   (desc_peer),
    .read_tag    (desc_tag),
    .read_len    (desc_len),
    .read_epoch  (desc_epoch),
    .write       (launch_valid),
    .write_slot  (launch_slot),
    .write_peer  (launch_peer),
    .write_tag   (launch_tag),
    .write_len   (launch_len),
    .write_epoch (launch_epoch),
    .done        (desc_done)
  );

  eba_release #(
    .MESSAGES (MESSAGES)
  ) u_release (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_slot       (rel_slot),
    .rel_peer       (rel_peer),
    .rd_valid       (rd_valid),
    .rd_evict       (rd_evict),
    .rd_index       (rd_index),
    .rd_peer_ok     (rd_peer_ok),
    .st_evict_req   (st_evict_req),
    .st_evict_index (st_evict_index),
    .launch_valid   (launch_valid),
    .launch_pool    (launch_slot[8:7]),
    .rsp_verdict_valid (rsp_verdict_valid),
    .rsp_verdict    (rsp_verdict),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .rsp_keep       (rsp_keep),
    .desc_read      (desc_read),
    .desc_read_slot (desc_read_slot),
    .desc_peer      (desc_peer),
    .desc_tag       (desc_tag),
    .desc_len       (desc_len),
    .desc_epoch     (desc_epoch),
    .credit_read    (credit_read),
    .credit_peer    (credit_read_peer),
    .credit_legal   (credit_legal),
    .side_valid     (side_valid),
    .side_source    (side_source),
    .side_evict     (side_evict),
    .side_keep      (side_keep),
    .side_peer      (side_peer),
    .side_tag       (side_tag),
    .side_len       (side_len),
    .side_epoch     (side_epoch),
    .egress_free    (egress_free),
    .notice_room    (notice_room),
    .evict_grant    (evict_grant),
    .evict_done     (evict_done),
    .evict_notice   (evict_notice),
    .evict_slot     (evict_slot),
    .evict_peer     (evict_peer),
    .evict_tag      (evict_tag),
    .evict_len      (evict_len),
    .release_error  (release_error)
  );

  eba_credit u_credit (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .clear_ending    (clear_ending),
    .release_read    (credit_read),
    .release_peer    (credit_read_peer),
    .release_legal   (credit_legal),
    .arrival_request (credit_request),
    .arrival_peer    (credit_peer),
    .arrival_result  (credit_result),
    .arrival_pass    (credit_pass),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_reclaim  (access_reclaim),
    .access_peer     (access_peer),
    .access_weight   (access_weight),
    .access_issued   (access_issued),
    .access_done     (access_done),
    .access_refused  (access_refused),
    .access_data     (access_data),
    .crd_valid       (crd_valid),
    .crd_peer        (crd_peer),
    .crd_count       (crd_count),
    .free_credits    (free_credits),
    .weight_sum      (weight_sum),
    .no_credit       (no_credit)
  );

  eba_egress #(
    .MESSAGES (MESSAGES)
  ) u_egress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .rsp_keep         (rsp_keep),
    .rsp_evict        (rsp_evict),
    .rsp_ecc_err      (rsp_ecc_err),
    .rsp_corr_count   (rsp_corr_count),
    .rsp_uncorr_count (rsp_uncorr_count),
    .rsp_index        (rsp_index),
    .rsp_data         (rsp_data),
    .side_valid       (side_valid),
    .side_source      (side_source),
    .side_evict       (side_evict),
    .side_keep        (side_keep),
    .side_peer        (side_peer),
    .side_tag         (side_tag),
    .side_len         (side_len),
    .side_epoch       (side_epoch),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_last         (egr_last),
    .egr_evict        (egr_evict),
    .egr_ecc_err      (egr_ecc_err),
    .egr_slot         (egr_slot),
    .egr_peer         (egr_peer),
    .egr_tag          (egr_tag),
    .egr_len          (egr_len),
    .egr_epoch        (egr_epoch),
    .egress_free      (egress_free),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrected  (ecc_uncorrected)
  );

  eba_notice u_notice (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .launch_valid   (launch_valid),
    .launch_slot    (launch_slot),
    .launch_peer    (launch_peer),
    .launch_tag     (launch_tag),
    .launch_len     (launch_len),
    .st_wdone_valid (st_wdone_valid),
    .desc_done      (desc_done),
    .evict_grant    (evict_grant),
    .evict_done     (evict_done),
    .evict_notice   (evict_notice),
    .evict_slot     (evict_slot),
    .evict_peer     (evict_peer),
    .evict_tag      (evict_tag),
    .evict_len      (evict_len),
    .notice_room    (notice_room),
    .notice_return  (notice_return),
    .wr_list_valid  (wr_list_valid),
    .wr_list_index  (wr_list_index),
    .ntf_valid      (ntf_valid),
    .ntf_ready      (ntf_ready),
    .ntf_evicted    (ntf_evicted),
    .ntf_slot       (ntf_slot),
    .ntf_peer       (ntf_peer),
    .ntf_tag        (ntf_tag),
    .ntf_len        (ntf_len)
  );

  eba_regs u_regs (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_reset_n),
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .core_ready       (core_ready),
    .clear_ending     (clear_ending),
    .free_credits     (free_credits),
    .weight_sum       (weight_sum),
    .st_free_count    (st_free_count),
    .st_evicted_count (st_evicted_count),
    .release_error    (release_error),
    .no_credit        (no_credit),
    .frame_error      (frame_error),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrected  (ecc_uncorrected),
    .evict_event      (evict_notice),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_reclaim   (access_reclaim),
    .access_peer      (access_peer),
    .access_weight    (access_weight),
    .access_issued    (access_issued),
    .access_done      (access_done),
    .access_refused   (access_refused),
    .access_data      (access_data),
    .cfg_watermark    (cfg_watermark),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_time         (cfg_time),
    .inject_arm       (inject_arm),
    .inject_double    (inject_double),
    .inject_word      (inject_word),
    .inject_bit0      (inject_bit0),
    .inject_bit1      (inject_bit1),
    .inject_used      (inject_used)
  );

endmodule
