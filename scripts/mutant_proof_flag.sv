// ============================================================================
// mutant_proof_flag.sv : order control cut for the bitmap flag proof
// ============================================================================

import mfe_pkg::*;

module mutant_proof_flag (
  input  logic                                 clk,
  input  logic                                 rst,

  // Intake head
  input  logic                                 in_valid,
  input  logic                                 in_cancel,
  input  logic                                 in_reject,
  input  logic [3:0]                           in_reject_code,
  input  logic                                 in_side,
  input  logic                                 in_ioc,
  input  logic                                 in_hidden,
  input  logic                                 in_reserve,
  input  logic                                 in_stp,
  input  logic [LEVEL_BITS-1:0]                in_level,
  input  logic                                 in_fits,
  input  logic [QTY_BITS-1:0]                  in_quantity,
  input  logic [DISP_BITS-1:0]                 in_peak,
  input  logic [OWNER_BITS-1:0]                in_owner,
  input  logic [HANDLE_BITS-1:0]               in_handle,

  // Credits, update entries and directory
  input  logic                                 credit_avail,
  input  logic                                 md_free,
  input  logic [DIR_BITS-1:0]                  dir_rdata,

  // Running totals
  input  logic [WINDOW-1:0][RECORD_BITS-1:0]   sum_record,
  input  logic [WINDOW-1:0]                    sum_valid,
  input  logic [WINDOW-1:0]                    sum_match,
  input  logic [WINDOW-1:0][DISP_BITS-1:0]     sum_fillable,
  input  logic [WINDOW-1:0][TOTAL_BITS-1:0]    sum_total,
  input  logic [WINDOW-1:0][TOTAL_BITS-1:0]    sum_carry,
  input  logic [WINDOW-1:0]                    sum_refresh,
  input  logic [WINDOW-1:0][DISP_BITS-1:0]     sum_shown,
  input  logic [WINDOW-1:0][RES_BITS-1:0]      sum_kept,
  input  logic                                 sum_refresh_any
);

  logic                                 in_pop;
  logic                                 walk_start;
  logic                                 walk_cancel;
  logic                                 walk_start_side;
  logic                                 walk_up;
  logic [LEVEL_BITS-1:0]                walk_level;
  logic [LEVEL_BITS-1:0]                walk_limit;
  logic                                 order_start;
  logic [OWNER_BITS-1:0]                order_owner;
  logic [HANDLE_BITS-1:0]               order_handle;
  logic                                 insert_valid;
  logic                                 insert_side;
  logic [LEVEL_BITS-1:0]                insert_level;
  logic [SLOT_BITS-1:0]                 insert_slot;
  logic [RECORD_BITS-1:0]               insert_record;
  logic [DIR_BITS-1:0]                  insert_dir_word;
  logic [LEVELS-1:0]                    bid_bitmap;
  logic [LEVELS-1:0]                    ask_bitmap;
  logic                                 sequencer_idle;
  logic                                 book_empty;

  logic                                 walker_idle;
  logic                                 mode_cancel;
  logic                                 walk_side;
  logic                                 squash;
  logic                                 replay;
  logic                                 finish;
  logic [QTY_BITS-1:0]                  remain;
  logic                                 cut_valid;
  logic                                 cut_credit;
  logic                                 cut_first;
  logic                                 cut_last_window;
  logic                                 cut_last;
  logic [LEVEL_BITS-1:0]                cut_level;
  logic [SLOT_BITS-1:0]                 cut_start;
  logic [5:0]                           cut_base;
  logic [SLOT_BITS-1:0]                 cut_head;
  logic [5:0]                           cut_count;
  logic [TOTAL_BITS-1:0]                cut_total;
  logic [WINDOW-1:0]                    lane_reached;
  logic [WINDOW-1:0]                    lane_full;
  logic [WINDOW-1:0][DISP_BITS-1:0]     lane_fill;
  logic [WINDOW-1:0][DISP_BITS-1:0]     lane_rest;

  logic                                 level_event;
  logic                                 writeback_quiet;
  logic                                 sweep_done;
  logic                                 cancel_done;
  logic                                 cancel_found;
  logic [QTY_BITS-1:0]                  cancel_quantity;
  logic                                 level_side;
  logic [LEVEL_BITS-1:0]                level_index;
  logic                                 level_occupied;

  // Order control
  mfe_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_valid),
    .in_cancel       (in_cancel),
    .in_reject       (in_reject),
    .in_reject_code  (in_reject_code),
    .in_side         (in_side),
    .in_ioc          (in_ioc),
    .in_hidden       (in_hidden),
    .in_reserve      (in_reserve),
    .in_stp          (in_stp),
    .in_level        (in_level),
    .in_fits         (in_fits),
    .in_quantity     (in_quantity),
    .in_peak         (in_peak),
    .in_owner        (in_owner),
    .in_handle       (in_handle),
    .in_pop          (in_pop),
    .credit_avail    (credit_avail),
    .credit_take     (),
    .md_free         (md_free),
    .md_reserve      (),
    .md_return       (),
    .dir_read        (),
    .dir_read_side   (),
    .dir_read_level  (),
    .dir_rdata       (dir_rdata),
    .walk_start      (walk_start),
    .walk_cancel     (walk_cancel),
    .walk_side       (walk_start_side),
    .walk_up         (walk_up),
    .walk_level      (walk_level),
    .walk_limit      (walk_limit),
    .walker_idle     (walker_idle),
    .order_start     (order_start),
    .order_owner     (order_owner),
    .order_handle    (order_handle),
    .remain          (remain),
    .writeback_quiet (writeback_quiet),
    .sweep_done      (sweep_done),
    .cancel_done     (cancel_done),
    .cancel_found    (cancel_found),
    .cancel_quantity (cancel_quantity),
    .level_event     (level_event),
    .level_side      (level_side),
    .level_index     (level_index),
    .level_occupied  (level_occupied),
    .insert_valid    (insert_valid),
    .insert_side     (insert_side),
    .insert_level    (insert_level),
    .insert_slot     (insert_slot),
    .insert_record   (insert_record),
    .insert_dir_word (insert_dir_word),
    .status_valid    (),
    .status_record   (),
    .ev_reject       (),
    .bid_bitmap      (bid_bitmap),
    .ask_bitmap      (ask_bitmap),
    .idle            (sequencer_idle),
    .book_empty      (book_empty)
  );

  // Step launch
  mfe_walker u_walker (
    .clk             (clk),
    .rst             (rst),
    .start           (walk_start),
    .start_cancel    (walk_cancel),
    .start_side      (walk_start_side),
    .start_up        (walk_up),
    .start_level     (walk_level),
    .start_limit     (walk_limit),
    .bid_bitmap      (bid_bitmap),
    .ask_bitmap      (ask_bitmap),
    .credit_avail    (credit_avail),
    .md_free         (md_free),
    .writeback_quiet (writeback_quiet),
    .dir_read        (),
    .dir_read_level  (),
    .dir_rdata       (dir_rdata),
    .row_next        (),
    .launch          (),
    .launch_start    (),
    .launch_lanes    (),
    .credit_take     (),
    .credit_return   (),
    .md_reserve      (),
    .md_return       (),
    .mode_cancel     (mode_cancel),
    .walk_side       (walk_side),
    .capture_enable  (),
    .rot_enable      (),
    .rot_start       (),
    .sum_enable      (),
    .squash          (squash),
    .replay          (replay),
    .cut_valid       (cut_valid),
    .cut_credit      (cut_credit),
    .cut_first       (cut_first),
    .cut_last_window (cut_last_window),
    .cut_last        (cut_last),
    .cut_level       (cut_level),
    .cut_start       (cut_start),
    .cut_base        (cut_base),
    .cut_head        (cut_head),
    .cut_count       (cut_count),
    .cut_total       (cut_total),
    .idle            (walker_idle)
  );

  // Remaining-quantity loop
  mfe_cut u_cut (
    .clk             (clk),
    .load_remain     (in_pop),
    .load_quantity   (in_quantity),
    .mode_cancel     (mode_cancel),
    .order_handle    (order_handle),
    .step_valid      (cut_valid),
    .step_last       (cut_last),
    .step_credit     (cut_credit),
    .step_level      (cut_level),
    .sum_record      (sum_record),
    .sum_valid       (sum_valid),
    .sum_match       (sum_match),
    .sum_fillable    (sum_fillable),
    .sum_total       (sum_total),
    .sum_carry       (sum_carry),
    .sum_refresh_any (sum_refresh_any),
    .squash          (squash),
    .replay          (replay),
    .finish          (finish),
    .remain          (remain),
    .lane_reached    (lane_reached),
    .lane_full       (lane_full),
    .lane_fill       (lane_fill),
    .lane_rest       (lane_rest),
    .beat_valid      (),
    .beat_lanes      (),
    .beat_data       (),
    .credit_return   ()
  );

  // Write-back
  mfe_writeback u_writeback (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .order_start      (order_start),
    .mode_cancel      (mode_cancel),
    .walk_side        (walk_side),
    .step_valid       (cut_valid),
    .step_first       (cut_first),
    .step_last_window (cut_last_window),
    .step_level       (cut_level),
    .step_start       (cut_start),
    .step_base        (cut_base),
    .step_head        (cut_head),
    .step_count       (cut_count),
    .step_total       (cut_total),
    .step_finish      (finish),
    .step_replay      (replay),
    .step_record      (sum_record),
    .step_lane_valid  (sum_valid),
    .step_match       (sum_match),
    .step_refresh     (sum_refresh),
    .step_shown       (sum_shown),
    .step_kept        (sum_kept),
    .step_reached     (lane_reached),
    .step_full        (lane_full),
    .step_fill        (lane_fill),
    .step_rest        (lane_rest),
    .insert_valid     (insert_valid),
    .insert_side      (insert_side),
    .insert_level     (insert_level),
    .insert_slot      (insert_slot),
    .insert_record    (insert_record),
    .insert_dir_word  (insert_dir_word),
    .bank_write_load  (),
    .bank_write_addr  (),
    .bank_write_data  (),
    .dir_write        (),
    .dir_write_side   (),
    .dir_write_level  (),
    .dir_write_data   (),
    .md_push          (),
    .md_push_side     (),
    .md_push_level    (),
    .md_push_total    (),
    .level_event      (level_event),
    .level_side       (level_side),
    .level_index      (level_index),
    .level_occupied   (level_occupied),
    .sweep_done       (sweep_done),
    .cancel_done      (cancel_done),
    .cancel_found     (cancel_found),
    .cancel_quantity  (cancel_quantity),
    .quiet            (writeback_quiet)
  );

  // Property
  // flag copies the sequencer's bitmap_changed_q, level_event one cycle late
  // with the same reset. The check starts at the first reset, from any state.
  logic reset_seen = 1'b0;
  logic flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      flag       <= 1'b0;
    end else begin
      flag       <= level_event;
    end
  end

  // Another condition of the order take is always false while flag is set
  always_comb begin
    if (reset_seen) begin
      assert (!(flag && sequencer_idle && walker_idle && writeback_quiet));
    end
  end

endmodule
