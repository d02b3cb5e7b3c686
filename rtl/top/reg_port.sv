// Register-domain side of the register port: host handshake and request to the core.
module reg_port (
  input  logic        clk,
  input  logic        reset,            // register reset, timed
  input  logic        core_in_reset,    // core reset seen in this domain, timed
  input  logic        scan_en,

  // HOST
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // REQUEST TO THE CORE
  output logic        core_req,         // level, synchronized in the core
  output logic        core_write,       // held while an access is open
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,         // level from the core
  input  logic [31:0] core_rdata        // stable while core_ack is high
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WRITE_LOST,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   host_req;
  logic   ack_synced;
  logic   launch;
  logic   take_ack;
  logic   rdata_load;
  logic   rdata_clk;

  // ACKNOWLEDGE SYNCHRONIZER
  sync_2ff u_ack_sync (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // HOST INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  // The operand registers follow the pins only while no access is open, so they hold the
  // operands that the core captures and that a read launched again after a core reset uses.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      core_write <= reg_write;
      core_addr <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // A request goes to the core only while the core is out of reset and its previous
  // acknowledgement has fallen, so that a stale acknowledgement never answers a new access.
  assign launch = host_req && !core_in_reset && !ack_synced;
  assign take_ack = state == REQUEST && !core_in_reset && ack_synced;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= REQUEST;
            core_req <= 1'b1;
          end
        end
        // A core reset cancels the open request. A read is launched again from IDLE once the
        // core is back, and a write is acknowledged without being performed.
        REQUEST: begin
          if (core_in_reset) begin
            state <= core_write ? WRITE_LOST : IDLE;
            core_req <= 1'b0;
          end else if (ack_synced) begin
            state <= ACKNOWLEDGE;
            core_req <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        WRITE_LOST: begin
          if (!core_in_reset && !ack_synced) begin
            state <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!host_req) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA REGISTER
  assign rdata_load = take_ack || reset;

  clock_gate u_rdata_clock_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= reset ? '0 : core_rdata;
  end

endmodule
