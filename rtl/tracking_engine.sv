// rst_n and apb_reset_n feed both a sampling synchronizer and asynchronous resets by design
/* verilator lint_off SYNCASYNCNET */
module tracking_engine
  import tracking_pkg::*;
#(
  parameter int HEADS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,

  input  logic [15:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,
  input  logic [3:0]         apb_pstrb,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  input  logic [HEADS-1:0]   bin_valid,
  input  logic [HEADS-1:0]   bin_last,
  input  logic [8*HEADS-1:0] bin_count,
  output logic [HEADS-1:0]   tune_strobe,
  output logic [32*HEADS-1:0] tune_word,

  input  logic               raw_in_valid,
  input  logic [135:0]       raw_in_data,
  output logic               raw_out_valid,
  output logic [135:0]       raw_out_data,

  output logic               res_tvalid,
  input  logic               res_tready,
  output logic [127:0]       res_tdata,
  output logic [3:0]         res_tid,

  input  logic               scan_en,
  input  logic               test_mode,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]        scan_out
);

  logic             core_reset_sampled;
  logic             core_reset_n;
  logic             port_reset_n;
  logic             apb_reset_n;
  logic             core_reset_in_pclk;
  logic             apb_reset_in_clk;
  logic             core_reset_seen;
  logic             apb_reset_seen;
  logic             core_reset_seen_n;
  logic             apb_reset_seen_n;

  logic             access_valid;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_data;
  logic             access_done;
  logic             done_error;
  logic [31:0]      done_data;

  chain_request_t   ring_request [HEADS+1];
  chain_reply_t     ring_reply [HEADS+1];
  chain_request_t   solver_request;
  chain_reply_t     solver_reply;

  logic [HEADS-1:0] run;
  logic [HEADS-1:0] running;
  logic [HEADS-1:0] update_request;
  logic [15:0]      servo_kp;
  logic [15:0]      servo_ki;
  logic             command_change_pinv;
  logic             command_exchange_snapshot;
  logic             solver_busy;
  logic             pinv_bank;
  logic             pinv_change_pending;
  logic             snapshot_write_bank;
  logic             snapshot_exchange_pending;
  logic [31:0]      records_skipped;
  logic [31:0]      records_sent;

  logic [3:0]       host_request;
  logic             host_write;
  logic [7:0]       host_address;
  logic [31:0]      host_data;
  logic [3:0]       host_grant;
  logic [3:0]       host_read_valid;
  logic [127:0]     table_read_data;

  logic [1:0]       pinv_request;
  logic [7:0]       pinv_address;
  logic [1:0]       pinv_read_valid;
  logic [1:0]       snapshot_request;
  logic [7:0]       snapshot_address;
  logic [31:0]      snapshot_write_data;
  logic [1:0]       stream_request;
  logic [7:0]       stream_address;
  logic [1:0]       stream_grant;
  logic [1:0]       stream_read_valid;

  logic             writer_active;
  logic [3:0]       writer_head;
  logic             record_done;
  logic [3:0]       record_head;
  logic             record_bank;
  logic             stream_reading;
  logic [3:0]       stream_head;

  // reset distribution
  synchronizer core_reset_synchronizer (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sampled)
  );

  reset_bypass core_reset_bypass (
    .test_mode    (test_mode),
    .reset_in_n   (rst_n),
    .functional_n (core_reset_sampled),
    .reset_out_n  (core_reset_n)
  );

  reset_synchronizer port_reset_synchronizer (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_reset_n)
  );

  reset_synchronizer apb_reset_synchronizer (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  synchronizer core_reset_seen_synchronizer (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_reset_in_pclk)
  );

  synchronizer apb_reset_seen_synchronizer (
    .clk      (clk),
    .data_in  (apb_reset_n),
    .data_out (apb_reset_in_clk)
  );

  reset_bypass core_reset_seen_bypass (
    .test_mode    (test_mode),
    .reset_in_n   (rst_n),
    .functional_n (core_reset_in_pclk),
    .reset_out_n  (core_reset_seen_n)
  );

  reset_bypass apb_reset_seen_bypass (
    .test_mode    (test_mode),
    .reset_in_n   (presetn),
    .functional_n (apb_reset_in_clk),
    .reset_out_n  (apb_reset_seen_n)
  );

  assign core_reset_seen = !core_reset_seen_n;
  assign apb_reset_seen = !apb_reset_seen_n;

  // host access
  apb_bridge bridge (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .core_reset_seen (core_reset_seen),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .apb_reset_seen  (apb_reset_seen),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .done_error      (done_error),
    .done_data       (done_data)
  );

  control_registers #(
    .HEADS (HEADS)
  ) registers (
    .clk                       (clk),
    .core_reset_n              (core_reset_n),
    .access_valid              (access_valid),
    .access_write              (access_write),
    .access_address            (access_address),
    .access_data               (access_data),
    .access_done               (access_done),
    .done_error                (done_error),
    .done_data                 (done_data),
    .ring_request              (ring_request[0]),
    .ring_reply                (ring_reply[HEADS]),
    .solver_request            (solver_request),
    .solver_reply              (solver_reply),
    .host_request              (host_request),
    .host_write                (host_write),
    .host_address              (host_address),
    .host_data                 (host_data),
    .host_grant                (host_grant),
    .host_read_valid           (host_read_valid),
    .table_read_data           (table_read_data),
    .run                       (run),
    .running                   (running),
    .update_request            (update_request),
    .servo_kp                  (servo_kp),
    .servo_ki                  (servo_ki),
    .command_change_pinv       (command_change_pinv),
    .command_exchange_snapshot (command_exchange_snapshot),
    .solver_busy               (solver_busy),
    .pinv_bank                 (pinv_bank),
    .pinv_change_pending       (pinv_change_pending),
    .snapshot_write_bank       (snapshot_write_bank),
    .snapshot_exchange_pending (snapshot_exchange_pending),
    .records_skipped           (records_skipped),
    .records_sent              (records_sent)
  );

  // head ring
  assign ring_reply[0] = '0;

  for (genvar h = 0; h < HEADS; h++) begin : head
    tracking_head #(
      .HEAD (h)
    ) unit (
      .clk            (clk),
      .core_reset_n   (core_reset_n),
      .port_reset_n   (port_reset_n),
      .scan_en        (scan_en),
      .bin_valid      (bin_valid[h]),
      .bin_last       (bin_last[h]),
      .bin_count      (bin_count[8*h +: 8]),
      .tune_strobe    (tune_strobe[h]),
      .tune_word      (tune_word[32*h +: 32]),
      .run            (run[h]),
      .running        (running[h]),
      .update_request (update_request[h]),
      .request_in     (ring_request[h]),
      .request_out    (ring_request[h+1]),
      .reply_in       (ring_reply[h]),
      .reply_out      (ring_reply[h+1])
    );
  end

  // shared unit
  servo_solver #(
    .HEADS (HEADS)
  ) solver (
    .clk                       (clk),
    .core_reset_n              (core_reset_n),
    .scan_en                   (scan_en),
    .update_request            (update_request),
    .servo_kp                  (servo_kp),
    .servo_ki                  (servo_ki),
    .command_change_pinv       (command_change_pinv),
    .command_exchange_snapshot (command_exchange_snapshot),
    .chain_request             (solver_request),
    .chain_reply               (solver_reply),
    .pinv_request              (pinv_request),
    .pinv_address              (pinv_address),
    .pinv_read_valid           (pinv_read_valid),
    .pinv_read_data            (table_read_data[63:0]),
    .snapshot_request          (snapshot_request),
    .snapshot_address          (snapshot_address),
    .snapshot_write_data       (snapshot_write_data),
    .stream_reading            (stream_reading),
    .stream_head               (stream_head),
    .writer_active             (writer_active),
    .writer_head               (writer_head),
    .record_done               (record_done),
    .record_head               (record_head),
    .record_bank               (record_bank),
    .busy                      (solver_busy),
    .pinv_bank                 (pinv_bank),
    .pinv_change_pending       (pinv_change_pending),
    .snapshot_write_bank       (snapshot_write_bank),
    .snapshot_exchange_pending (snapshot_exchange_pending)
  );

  // pseudo-inverse banks: shared unit, then host
  for (genvar b = 0; b < 2; b++) begin : pinv_table
    // the shared unit has the top priority, so its grant is not read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] grant;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] read_valid;

    table_ram #(
      .REQUESTERS (2)
    ) bank (
      .clk          (clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .request      ({host_request[b], pinv_request[b]}),
      .write        ({host_write, 1'b0}),
      .address      ({host_address, pinv_address}),
      .write_data   ({host_data, 32'h0000_0000}),
      .grant        (grant),
      .read_valid   (read_valid),
      .read_data    (table_read_data[32*b +: 32])
    );

    assign host_grant[b] = grant[1];
    assign host_read_valid[b] = read_valid[1];
    assign pinv_read_valid[b] = read_valid[0];
  end

  // snapshot banks: shared unit, then stream, then host
  for (genvar b = 0; b < 2; b++) begin : snapshot_table
    // the shared unit has the top priority and only writes here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] grant;
    logic [2:0] read_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    table_ram #(
      .REQUESTERS (3)
    ) bank (
      .clk          (clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .request      ({host_request[2+b], stream_request[b], snapshot_request[b]}),
      .write        ({host_write, 1'b0, 1'b1}),
      .address      ({host_address, stream_address, snapshot_address}),
      .write_data   ({host_data, 32'h0000_0000, snapshot_write_data}),
      .grant        (grant),
      .read_valid   (read_valid),
      .read_data    (table_read_data[64+32*b +: 32])
    );

    assign host_grant[2+b] = grant[2];
    assign host_read_valid[2+b] = read_valid[2];
    assign stream_grant[b] = grant[1];
    assign stream_read_valid[b] = read_valid[1];
  end

  result_stream #(
    .HEADS (HEADS)
  ) stream (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .port_reset_n        (port_reset_n),
    .scan_en             (scan_en),
    .record_done         (record_done),
    .record_head         (record_head),
    .record_bank         (record_bank),
    .writer_active       (writer_active),
    .writer_head         (writer_head),
    .reading             (stream_reading),
    .reading_head        (stream_head),
    .snapshot_request    (stream_request),
    .snapshot_address    (stream_address),
    .snapshot_grant      (stream_grant),
    .snapshot_read_valid (stream_read_valid),
    .snapshot_read_data  (table_read_data[127:64]),
    .res_tvalid          (res_tvalid),
    .res_tready          (res_tready),
    .res_tdata           (res_tdata),
    .res_tid             (res_tid),
    .records_skipped     (records_skipped),
    .records_sent        (records_sent)
  );

  raw_passthrough passthrough (
    .clk           (clk),
    .port_reset_n  (port_reset_n),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data)
  );

  assign scan_out = '0;

endmodule
