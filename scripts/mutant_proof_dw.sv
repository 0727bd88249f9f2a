// ============================================================================
// mutant_proof_dw.sv : write-back, sequencer and update buffer for the DW miter
// ============================================================================

import mfe_pkg::*;

module `CUT_MODULE (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_rst,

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

  // Other units
  input  logic                                 credit_avail,
  input  logic [DIR_BITS-1:0]                  dir_rdata,
  input  logic                                 walker_idle,
  input  logic [QTY_BITS-1:0]                  remain,
  input  logic                                 mode_cancel,
  input  logic                                 walk_side,
  input  logic                                 walker_reserve,
  input  logic [2:0]                           walker_return,
  input  logic [31:0]                          cfg_band_base,
  input  logic [31-LEVEL_BITS:0]               cfg_band_high_next,
  input  logic                                 md_ready,

  // Step leaving the CUT stage
  input  logic                                 step_valid,
  input  logic                                 step_first,
  input  logic                                 step_last_window,
  input  logic [LEVEL_BITS-1:0]                step_level,
  input  logic [SLOT_BITS-1:0]                 step_start,
  input  logic [5:0]                           step_base,
  input  logic [SLOT_BITS-1:0]                 step_head,
  input  logic [5:0]                           step_count,
  input  logic [TOTAL_BITS-1:0]                step_total,
  input  logic                                 step_finish,
  input  logic                                 step_replay,
  input  logic [WINDOW-1:0][RECORD_BITS-1:0]   step_record,
  input  logic [WINDOW-1:0]                    step_lane_valid,
  input  logic [WINDOW-1:0]                    step_match,
  input  logic [WINDOW-1:0]                    step_refresh,
  input  logic [WINDOW-1:0][DISP_BITS-1:0]     step_shown,
  input  logic [WINDOW-1:0][RES_BITS-1:0]      step_kept,
  input  logic [WINDOW-1:0]                    step_reached,
  input  logic [WINDOW-1:0]                    step_full,
  input  logic [WINDOW-1:0][DISP_BITS-1:0]     step_fill,
  input  logic [WINDOW-1:0][DISP_BITS-1:0]     step_rest,

  output logic [4095:0]                        observed
);

  logic                          in_pop;
  logic                          credit_take;
  logic                          md_free;
  logic                          sequencer_reserve;
  logic                          sequencer_return;
  logic                          dir_read;
  logic                          dir_read_side;
  logic [LEVEL_BITS-1:0]         dir_read_level;
  logic                          walk_start;
  logic                          walk_cancel;
  logic                          walk_start_side;
  logic                          walk_up;
  logic [LEVEL_BITS-1:0]         walk_level;
  logic [LEVEL_BITS-1:0]         walk_limit;
  logic                          order_start;
  logic [OWNER_BITS-1:0]         order_owner;
  logic [HANDLE_BITS-1:0]        order_handle;
  logic                          insert_valid;
  logic                          insert_side;
  logic [LEVEL_BITS-1:0]         insert_level;
  logic [SLOT_BITS-1:0]          insert_slot;
  logic [RECORD_BITS-1:0]        insert_record;
  logic [DIR_BITS-1:0]           insert_dir_word;
  logic                          status_valid;
  logic [LANE_BITS-1:0]          status_record;
  logic                          ev_reject;
  logic [LEVELS-1:0]             bid_bitmap;
  logic [LEVELS-1:0]             ask_bitmap;
  logic                          sequencer_idle;
  logic                          book_empty;

  logic [BANKS-1:0]              bank_write_load;
  logic [BANKS-1:0][BANK_ADDR-1:0]   bank_write_addr;
  logic [BANKS-1:0][RECORD_BITS-1:0] bank_write_data;
  logic                          dir_write;
  logic                          dir_write_side;
  logic [LEVEL_BITS-1:0]         dir_write_level;
  logic [DIR_BITS-1:0]           dir_write_data;
  logic                          md_push;
  logic                          md_push_side;
  logic [LEVEL_BITS-1:0]         md_push_level;
  logic [TOTAL_BITS-1:0]         md_push_total;
  logic                          level_event;
  logic                          level_side;
  logic [LEVEL_BITS-1:0]         level_index;
  logic                          level_occupied;
  logic                          sweep_done;
  logic                          cancel_done;
  logic                          cancel_found;
  logic [QTY_BITS-1:0]           cancel_quantity;
  logic                          writeback_quiet;

  logic                          md_valid;
  logic [63:0]                   md_data;
  logic [4:0]                    md_count;
  logic                          ev_update;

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
    .credit_take     (credit_take),
    .md_free         (md_free),
    .md_reserve      (sequencer_reserve),
    .md_return       (sequencer_return),
    .dir_read        (dir_read),
    .dir_read_side   (dir_read_side),
    .dir_read_level  (dir_read_level),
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
    .status_valid    (status_valid),
    .status_record   (status_record),
    .ev_reject       (ev_reject),
    .bid_bitmap      (bid_bitmap),
    .ask_bitmap      (ask_bitmap),
    .idle            (sequencer_idle),
    .book_empty      (book_empty)
  );

  `WRITEBACK_MODULE u_writeback (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .order_start      (order_start),
    .mode_cancel      (mode_cancel),
    .walk_side        (walk_side),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_last_window (step_last_window),
    .step_level       (step_level),
    .step_start       (step_start),
    .step_base        (step_base),
    .step_head        (step_head),
    .step_count       (step_count),
    .step_total       (step_total),
    .step_finish      (step_finish),
    .step_replay      (step_replay),
    .step_record      (step_record),
    .step_lane_valid  (step_lane_valid),
    .step_match       (step_match),
    .step_refresh     (step_refresh),
    .step_shown       (step_shown),
    .step_kept        (step_kept),
    .step_reached     (step_reached),
    .step_full        (step_full),
    .step_fill        (step_fill),
    .step_rest        (step_rest),
    .insert_valid     (insert_valid),
    .insert_side      (insert_side),
    .insert_level     (insert_level),
    .insert_slot      (insert_slot),
    .insert_record    (insert_record),
    .insert_dir_word  (insert_dir_word),
    .bank_write_load  (bank_write_load),
    .bank_write_addr  (bank_write_addr),
    .bank_write_data  (bank_write_data),
    .dir_write        (dir_write),
    .dir_write_side   (dir_write_side),
    .dir_write_level  (dir_write_level),
    .dir_write_data   (dir_write_data),
    .md_push          (md_push),
    .md_push_side     (md_push_side),
    .md_push_level    (md_push_level),
    .md_push_total    (md_push_total),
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

  mfe_md_out u_md_out (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (port_rst),
    .scan_en            (1'b0),
    .cfg_band_base      (cfg_band_base),
    .cfg_band_high_next (cfg_band_high_next),
    .push               (md_push),
    .push_side          (md_push_side),
    .push_level         (md_push_level),
    .push_total         (md_push_total),
    .walker_reserve     (walker_reserve),
    .sequencer_reserve  (sequencer_reserve),
    .walker_return      (walker_return),
    .sequencer_return   (sequencer_return),
    .free               (md_free),
    .md_valid           (md_valid),
    .md_data            (md_data),
    .md_ready           (md_ready),
    .count              (md_count),
    .ev_update          (ev_update)
  );

  // Everything that leaves the three units, in every cycle
  // The level index of an update and of a bitmap change is read only with
  // its valid, which is compared itself.
  assign observed = 4096'({
    in_pop, credit_take, dir_read, dir_read_side, dir_read_level, walk_start, walk_cancel,
    walk_start_side, walk_up, walk_level, walk_limit, order_owner, order_handle,
    status_valid, status_record, ev_reject, bid_bitmap, ask_bitmap, sequencer_idle, book_empty,
    bank_write_load, bank_write_addr, bank_write_data, dir_write, dir_write_side,
    dir_write_level, dir_write_data, writeback_quiet,
    md_free, md_valid, md_data, md_count, ev_update,
    md_push, level_event, md_push ? md_push_level : 6'd0, level_event ? level_index : 6'd0
  });

endmodule
