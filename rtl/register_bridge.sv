// Register port bridge. The clk_reg side answers the master's four-phase handshake and carries
// each request into the core domain over a second four-phase handshake, synchronized by two flops
// each way. Address, write data and read data are held by the handshake and cross as qualified
// data, so their flops have no reset. Each reset also clears the handshake in the other domain,
// but an acknowledge already given stays up with its read data until the master drops reg_req.
// An acknowledge that has not reached reg_ack when a core reset starts is dropped, and the
// request is sent to the core again after the reset.
module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        reg_rst_n,

  // raw resets, for their copies in the other domain
  input  logic        core_reset_pin_n,
  input  logic        reg_reset_pin_n,
  input  logic        test_mode,

  // register port, clk_reg
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // bits [1:0] of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core side
  output logic        access,
  output logic        write,
  output logic [5:0]  word_address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // Each reset is also brought into the other domain. The two plain flops make its assertion
  // synchronous there too.
  logic core_reset_synced_n;
  logic core_reset_delayed_n;
  logic core_reset_in_reg_n;
  logic reg_reset_synced_n;
  logic reg_reset_delayed_n;
  logic reg_reset_in_core_n;

  reset_sync core_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (core_reset_pin_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_synced_n)
  );

  reset_sync reg_reset_sync (
    .clk       (clk),
    .rst_n_in  (reg_reset_pin_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_synced_n)
  );

  always_ff @(posedge clk_reg) begin
    core_reset_delayed_n <= core_reset_synced_n;
    core_reset_in_reg_n <= core_reset_delayed_n;
  end

  always_ff @(posedge clk) begin
    reg_reset_delayed_n <= reg_reset_synced_n;
    reg_reset_in_core_n <= reg_reset_delayed_n;
  end

  // register side
  logic request;
  logic to_core;
  logic acked;
  logic ack_seen;
  logic ack_current;
  logic ack_given;
  logic ack_held;
  logic link_idle;

  sync_cell ack_sync (
    .clk   (clk_reg),
    .clear (!reg_rst_n || !core_reset_in_reg_n),
    .d     (acked),
    .q     (ack_seen)
  );

  // An acknowledge is ignored while core_reset_in_reg_n is low, because ack_sync is cleared one
  // edge late and after a short core reset core_reset_synced_n is already high again by then.
  assign ack_current = ack_seen && core_reset_in_reg_n;

  // core_reset_synced_n falls with rst_n, so an acknowledge still crossing then never reaches
  // reg_ack. Only ack_held samples this asynchronous term, to avoid two flops resolving it
  // differently. to_core drops on ack_current alone and rises again once ack_seen has cleared,
  // so the core repeats the access after its reset.
  assign ack_given = ack_current && to_core && core_reset_synced_n;

  assign link_idle = !to_core && !ack_seen && !ack_held;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      to_core <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      request <= reg_req;
      if (ack_current) begin
        to_core <= 1'b0;
      end else if (request && !ack_held && !ack_seen) begin
        to_core <= 1'b1;
      end
      if (ack_given) begin
        ack_held <= 1'b1;
      end else if (!request && !ack_seen) begin
        ack_held <= 1'b0;
      end
    end
  end

  // ack_held resets only at the next clk_reg edge, while reg_rst_n falls at once with rst_reg_n
  assign reg_ack = ack_held && reg_rst_n;

  always_ff @(posedge clk_reg) begin
    if (link_idle) begin
      write <= reg_write;
      word_address <= reg_addr[7:2];
      write_data <= reg_wdata;
    end
  end

  // read data is held by the core until the next request
  logic [31:0] core_read_data;

  always_ff @(posedge clk_reg) begin
    if (ack_current && to_core) begin
      reg_rdata <= core_read_data;
    end
  end

  // core side
  logic request_seen;
  logic core_clear;

  assign core_clear = !rst_n || !reg_reset_in_core_n;

  sync_cell request_sync (
    .clk   (clk),
    .clear (core_clear),
    .d     (to_core),
    .q     (request_seen)
  );

  assign access = request_seen && !acked && !core_clear;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      acked <= 1'b0;
    end else begin
      acked <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= read_data;
    end
  end

endmodule
