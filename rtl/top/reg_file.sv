// Core-domain register file: register accesses, command start and status.
module reg_file
  import ecmp_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // ACCESS FROM THE REGISTER DOMAIN
  input  logic               request,          // level, synchronized here
  input  logic               request_write,    // held while request is high
  input  logic [7:0]         request_addr,
  input  logic [31:0]        request_wdata,
  output logic               acknowledge,
  output logic [31:0]        read_data,        // held while acknowledge is high

  // CONTROL
  output logic               lookup_enable,

  // MOVE ENGINE
  output logic               cmd_start,
  output logic [1:0]         cmd_op,
  output logic [KEY_W-1:0]   cmd_key,
  output tail_t              cmd_tail0,
  output tail_t              cmd_tail1,
  input  logic               busy,
  input  logic               done,
  input  logic [3:0]         outcome,
  input  logic [3:0]         moves,
  input  logic [15:0]        location,
  input  logic [11:0]        occupancy,
  input  logic [3:0]         stash_count
);

  // REQUEST SYNCHRONIZER
  logic request_synced;
  logic access_start;
  logic access_pending;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign access_start = request_synced && !acknowledge && !access_pending;

  // ACCESS CAPTURE
  // Address, write flag and data are taken only when the synchronized request rises, and
  // are stable in the register domain from before the request was launched.
  logic        capture_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // ACCESS AND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_pending) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // WRITE DECODE
  logic write_access;
  logic read_access;
  logic write_ctrl;
  logic write_key;
  logic write_tail0_range;
  logic write_tail0_info;
  logic write_tail1_range;
  logic write_tail1_info;
  logic write_command;
  logic write_status;
  logic command_busy;
  logic command_accept;
  logic command_refuse;

  assign write_access = access_pending && access_write;
  assign read_access = access_pending && !access_write;
  assign write_ctrl = write_access && access_addr == REG_CTRL;
  assign write_key = write_access && access_addr == REG_KEY;
  assign write_tail0_range = write_access && access_addr == REG_TAIL0_RANGE;
  assign write_tail0_info = write_access && access_addr == REG_TAIL0_INFO;
  assign write_tail1_range = write_access && access_addr == REG_TAIL1_RANGE;
  assign write_tail1_info = write_access && access_addr == REG_TAIL1_INFO;
  assign write_command = write_access && access_addr == REG_COMMAND;
  assign write_status = write_access && access_addr == REG_STATUS;
  assign command_accept = write_command && !command_busy;
  assign command_refuse = write_command && command_busy;

  // CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_enable <= 1'b0;
    end else if (write_ctrl) begin
      lookup_enable <= access_wdata[0];
    end
  end

  // OPERAND REGISTERS
  logic [31:0] tail0_range;
  logic [15:0] tail0_info;
  logic [31:0] tail1_range;
  logic [15:0] tail1_info;
  logic        key_load;
  logic        tail0_range_load;
  logic        tail0_info_load;
  logic        tail1_range_load;
  logic        tail1_info_load;
  logic        key_clk;
  logic        tail0_range_clk;
  logic        tail0_info_clk;
  logic        tail1_range_clk;
  logic        tail1_info_clk;

  assign key_load = write_key || reset;
  assign tail0_range_load = write_tail0_range || reset;
  assign tail0_info_load = write_tail0_info || reset;
  assign tail1_range_load = write_tail1_range || reset;
  assign tail1_info_load = write_tail1_info || reset;

  clock_gate u_key_clock_gate (
    .clk         (clk),
    .enable      (key_load),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  clock_gate u_tail0_range_clock_gate (
    .clk         (clk),
    .enable      (tail0_range_load),
    .test_enable (scan_en),
    .gated_clk   (tail0_range_clk)
  );

  clock_gate u_tail0_info_clock_gate (
    .clk         (clk),
    .enable      (tail0_info_load),
    .test_enable (scan_en),
    .gated_clk   (tail0_info_clk)
  );

  clock_gate u_tail1_range_clock_gate (
    .clk         (clk),
    .enable      (tail1_range_load),
    .test_enable (scan_en),
    .gated_clk   (tail1_range_clk)
  );

  clock_gate u_tail1_info_clock_gate (
    .clk         (clk),
    .enable      (tail1_info_load),
    .test_enable (scan_en),
    .gated_clk   (tail1_info_clk)
  );

  always_ff @(posedge key_clk) begin
    cmd_key <= reset ? '0 : access_wdata[KEY_W-1:0];
  end

  always_ff @(posedge tail0_range_clk) begin
    tail0_range <= reset ? '0 : access_wdata;
  end

  always_ff @(posedge tail0_info_clk) begin
    tail0_info <= reset ? '0 : access_wdata[15:0];
  end

  always_ff @(posedge tail1_range_clk) begin
    tail1_range <= reset ? '0 : access_wdata;
  end

  always_ff @(posedge tail1_info_clk) begin
    tail1_info <= reset ? '0 : access_wdata[15:0];
  end

  assign cmd_tail0.valid = tail0_info[15];
  assign cmd_tail0.dst_sel = tail0_info[14];
  assign cmd_tail0.low = tail0_range[15:0];
  assign cmd_tail0.high = tail0_range[31:16];
  assign cmd_tail0.prio = tail0_info[13:10];
  assign cmd_tail0.group = tail0_info[9:0];
  assign cmd_tail1.valid = tail1_info[15];
  assign cmd_tail1.dst_sel = tail1_info[14];
  assign cmd_tail1.low = tail1_range[15:0];
  assign cmd_tail1.high = tail1_range[31:16];
  assign cmd_tail1.prio = tail1_info[13:10];
  assign cmd_tail1.group = tail1_info[9:0];

  // COMMAND START
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_start <= 1'b0;
      cmd_op <= OP_INSERT;
      command_busy <= 1'b0;
    end else begin
      cmd_start <= command_accept;
      if (command_accept) begin
        cmd_op <= access_wdata[1:0];
        command_busy <= 1'b1;
      end else if (done) begin
        command_busy <= 1'b0;
      end
    end
  end

  // REFUSED AND RESET SEEN FLAGS
  logic refused;
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      if (command_refuse) begin
        refused <= 1'b1;
      end else if (command_accept || (write_status && access_wdata[9])) begin
        refused <= 1'b0;
      end
      if (write_status && access_wdata[10]) begin
        reset_seen <= 1'b0;
      end
    end
  end

  // COMMAND CYCLE COUNTER
  logic [15:0] cycle_count;
  logic [15:0] cycles_at_done;

  always_ff @(posedge clk) begin
    if (reset || command_accept) begin
      cycle_count <= '0;
    end else if (command_busy && cycle_count != '1) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Counted up to and including the edge that takes the done pulse.
  assign cycles_at_done = (cycle_count == '1) ? cycle_count : cycle_count + 16'd1;

  // STATUS AT DONE
  logic        status_load;
  logic        status_clk;
  logic [3:0]  status_outcome;
  logic [3:0]  status_moves;
  logic [15:0] status_cycles;
  logic [15:0] status_location;

  assign status_load = done || reset;

  clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_outcome <= reset ? OUTCOME_NONE : outcome;
    status_moves <= reset ? '0 : moves;
    status_cycles <= reset ? '0 : cycles_at_done;
    status_location <= reset ? '0 : location;
  end

  // READ DATA
  // The read data register has no reset, so a read that the core answered just before a
  // core reset still carries its own value across to the register domain.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (access_addr)
      REG_CTRL:        read_value = {31'd0, lookup_enable};
      REG_KEY:         read_value = {8'd0, cmd_key};
      REG_TAIL0_RANGE: read_value = tail0_range;
      REG_TAIL0_INFO:  read_value = {16'd0, tail0_info};
      REG_TAIL1_RANGE: read_value = tail1_range;
      REG_TAIL1_INFO:  read_value = {16'd0, tail1_info};
      REG_COMMAND:     read_value = {30'd0, cmd_op};
      REG_STATUS:      read_value = {status_cycles, 5'd0, reset_seen, refused, status_moves, status_outcome, command_busy};
      REG_COUNTS:      read_value = {12'd0, stash_count, 4'd0, occupancy};
      REG_LOCATION:    read_value = {16'd0, status_location};
      default:         read_value = '0;
    endcase
  end

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // ASSERTIONS
  start_only_when_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0) cmd_start |-> !busy);
  done_only_when_busy: assert property (@(posedge clk) disable iff (reset !== 1'b0) done |-> command_busy);

endmodule
