module control_registers
  import tracking_pkg::*;
#(
  parameter int HEADS = 10
) (
  input  logic                 clk,
  input  logic                 core_reset_n,

  input  logic                 access_valid,
  input  logic                 access_write,
  // byte lanes are checked in the bridge
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          access_data,
  output logic                 access_done,
  output logic                 done_error,
  output logic [31:0]          done_data,

  output chain_request_t       ring_request,
  input  chain_reply_t         ring_reply,
  input  chain_request_t       solver_request,
  output chain_reply_t         solver_reply,

  output logic [3:0]           host_request,
  output logic                 host_write,
  output logic [7:0]           host_address,
  output logic [31:0]          host_data,
  input  logic [3:0]           host_grant,
  input  logic [3:0]           host_read_valid,
  input  logic [127:0]         table_read_data,

  output logic [HEADS-1:0]     run,
  input  logic [HEADS-1:0]     running,
  input  logic [HEADS-1:0]     update_request,
  output logic [15:0]          servo_kp,
  output logic [15:0]          servo_ki,
  output logic                 command_change_pinv,
  output logic                 command_exchange_snapshot,
  input  logic                 solver_busy,
  input  logic                 pinv_bank,
  input  logic                 pinv_change_pending,
  input  logic                 snapshot_write_bank,
  input  logic                 snapshot_exchange_pending,
  input  logic [31:0]          records_skipped,
  input  logic [31:0]          records_sent
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_CHAIN,
    ACCESS_CHAIN_REPLY,
    ACCESS_TABLE,
    ACCESS_TABLE_READ,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t  state;
  logic           operation_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]    operation_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]    operation_data;
  logic [3:0]     region;
  logic [1:0]     table_number;
  logic [7:0]     engine_index;
  logic           engine_running;
  logic           head_region;
  logic           table_refused;
  logic           engine_mapped;
  logic           engine_refused;
  logic [31:0]    engine_read_data;
  logic           host_chain_inject;
  chain_request_t host_chain_request;
  chain_reply_t   reply_register;
  logic           table_lost;

  assign engine_running = (|running) || (|update_request) || solver_busy;

  // decode
  assign region = operation_address[15:12];
  assign table_number = operation_address[11:10];
  assign engine_index = operation_address[9:2];
  assign head_region = (region < 4'(HEADS));

  always_comb begin
    table_refused = 1'b0;
    if (table_number[1]) begin
      table_refused = operation_write || (table_number[0] == snapshot_write_bank);
    end else if (operation_write && engine_running) begin
      table_refused = (table_number[0] == pinv_bank) || pinv_change_pending;
    end
  end

  always_comb begin
    engine_mapped = (operation_address[11:10] == 2'b00);
    engine_refused = 1'b0;
    engine_read_data = '0;
    case (engine_index)
      ENGINE_INFO_INDEX: begin
        engine_refused = operation_write;
        engine_read_data = {ENGINE_ID, ENGINE_VERSION, 8'(HEADS)};
      end
      RUN_INDEX: begin
        engine_read_data[HEADS-1:0] = run;
      end
      ENGINE_STATUS_INDEX: begin
        engine_refused = operation_write;
        engine_read_data[5:0] = {snapshot_exchange_pending, snapshot_write_bank, pinv_change_pending,
                                 pinv_bank, solver_busy, engine_running};
      end
      COMMAND_INDEX: begin
        engine_refused = !operation_write;
      end
      SERVO_KP_INDEX: begin
        engine_refused = operation_write && engine_running;
        engine_read_data[15:0] = servo_kp;
      end
      SERVO_KI_INDEX: begin
        engine_refused = operation_write && engine_running;
        engine_read_data[15:0] = servo_ki;
      end
      RECORDS_SKIPPED_INDEX: begin
        engine_refused = operation_write;
        engine_read_data = records_skipped;
      end
      RECORDS_SENT_INDEX: begin
        engine_refused = operation_write;
        engine_read_data = records_sent;
      end
      HEAD_RUNNING_INDEX: begin
        engine_refused = operation_write;
        engine_read_data[HEADS-1:0] = running;
      end
      HEAD_PENDING_INDEX: begin
        engine_refused = operation_write;
        engine_read_data[HEADS-1:0] = update_request;
      end
      default: begin
        engine_mapped = 1'b0;
      end
    endcase
  end

  // a snapshot bank that became the write bank while the read waited is refused at the grant
  assign table_lost = table_number[1] && (table_number[0] == snapshot_write_bank);

  // access sequence
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= ACCESS_IDLE;
      access_done <= 1'b0;
      done_error <= 1'b0;
      done_data <= '0;
    end else begin
      access_done <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          done_error <= 1'b1;
          done_data <= '0;
          state <= ACCESS_RESPOND;
          if (head_region) begin
            state <= ACCESS_CHAIN;
          end else if (region == TABLE_REGION) begin
            if (!table_refused) begin
              state <= ACCESS_TABLE;
            end
          end else if (region == ENGINE_REGION) begin
            if (engine_mapped && !engine_refused) begin
              done_error <= 1'b0;
              done_data <= operation_write ? 32'h0 : engine_read_data;
            end
          end
        end
        ACCESS_CHAIN: begin
          if (host_chain_inject) begin
            state <= ACCESS_CHAIN_REPLY;
          end
        end
        ACCESS_CHAIN_REPLY: begin
          if (reply_register.valid && reply_register.host) begin
            done_error <= reply_register.error;
            done_data <= reply_register.error ? 32'h0 : reply_register.data;
            state <= ACCESS_RESPOND;
          end
        end
        ACCESS_TABLE: begin
          if (table_lost) begin
            state <= ACCESS_RESPOND;
          end else if (host_grant[{table_number}]) begin
            if (operation_write) begin
              done_error <= 1'b0;
              done_data <= '0;
              state <= ACCESS_RESPOND;
            end else begin
              state <= ACCESS_TABLE_READ;
            end
          end
        end
        ACCESS_TABLE_READ: begin
          if (host_read_valid[table_number]) begin
            done_error <= 1'b0;
            done_data <= table_read_data[32*table_number +: 32];
            state <= ACCESS_RESPOND;
          end
        end
        default: begin
          access_done <= 1'b1;
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && state == ACCESS_IDLE) begin
      operation_write <= access_write;
      operation_address <= access_address;
      operation_data <= access_data;
    end
  end

  // engine registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      run <= '0;
      servo_kp <= '0;
      servo_ki <= '0;
      command_change_pinv <= 1'b0;
      command_exchange_snapshot <= 1'b0;
    end else begin
      command_change_pinv <= 1'b0;
      command_exchange_snapshot <= 1'b0;
      if (state == ACCESS_DECODE && region == ENGINE_REGION && engine_mapped && operation_write
          && !engine_refused) begin
        case (engine_index)
          RUN_INDEX: begin
            run <= operation_data[HEADS-1:0];
          end
          COMMAND_INDEX: begin
            command_change_pinv <= operation_data[0];
            command_exchange_snapshot <= operation_data[1];
          end
          SERVO_KP_INDEX: begin
            servo_kp <= operation_data[15:0];
          end
          SERVO_KI_INDEX: begin
            servo_ki <= operation_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // table host port
  always_comb begin
    host_request = '0;
    if (state == ACCESS_TABLE && !table_lost) begin
      host_request[table_number] = 1'b1;
    end
  end

  assign host_write = operation_write;
  assign host_address = operation_address[9:2];
  assign host_data = operation_data;

  // head ring
  always_comb begin
    host_chain_request = '0;
    host_chain_request.valid = 1'b1;
    host_chain_request.write = operation_write;
    host_chain_request.host = 1'b1;
    host_chain_request.head = region;
    host_chain_request.index = operation_address[11:2];
    host_chain_request.data = operation_data;
  end

  assign host_chain_inject = (state == ACCESS_CHAIN) && !solver_request.valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ring_request <= '0;
      reply_register <= '0;
    end else begin
      if (solver_request.valid) begin
        ring_request <= solver_request;
      end else if (host_chain_inject) begin
        ring_request <= host_chain_request;
      end else begin
        ring_request <= '0;
      end
      reply_register <= ring_reply;
    end
  end

  always_comb begin
    solver_reply = reply_register;
    solver_reply.valid = reply_register.valid && !reply_register.host;
  end

endmodule
