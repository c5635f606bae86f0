// ============================================================================
// oxi_apb.sv
// APB3 slave, register crossing and core registers
// ============================================================================

module oxi_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_ready,
  input  logic        scan_en,

  output logic        register_write,
  output logic [11:0] register_address,
  output logic [31:0] register_write_data,
  output logic [13:0] threshold,
  input  logic [4:0]  status,
  input  logic        running,
  input  logic [6:0]  cal_read_code,
  input  logic [23:0] map_read_colour
);

  localparam logic [11:0] STATUS_ADDRESS    = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h004;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  logic mapped;

  assign mapped = (apb_paddr[1:0] == 2'b00)
                & ((apb_paddr == STATUS_ADDRESS)
                | (apb_paddr == THRESHOLD_ADDRESS)
                | (apb_paddr[11:10] == 2'b01)
                | (apb_paddr[11:8] == 4'h8));

  // --------------------------------------------------------------------------
  // APB half
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        acknowledge_q;
  logic        acknowledge_seen;
  logic        held_write_q;
  logic [11:0] held_address_q;
  logic [31:0] held_data_q;
  logic [31:0] read_data_q;
  logic        transfer_end;
  logic        new_access;
  logic        take_access;

  oxi_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_seen)
  );

  // A transfer may also be first seen in its access phase, after a reset
  assign transfer_end = apb_psel & apb_penable & apb_pready;
  assign new_access   = apb_psel & ~transfer_end & ~request_q;
  assign take_access = new_access & mapped & core_ready & ~acknowledge_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q   <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      if (request_q) begin
        if (~core_ready) begin
          request_q   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_seen) begin
          request_q  <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= held_write_q ? 32'd0 : read_data_q;
        end
      end else if (new_access & (~mapped | ~core_ready)) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (take_access) begin
        request_q <= 1'b1;
      end
    end
  end

  // Held for the core half, which samples them after the request crosses
  always_ff @(posedge pclk) begin
    if (take_access) begin
      held_write_q   <= apb_pwrite;
      held_address_q <= apb_paddr;
      held_data_q    <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------

  logic        request_seen;
  logic        access_start;
  logic        perform_q;
  logic        core_write_q;
  logic [11:0] core_address_q;
  logic [31:0] core_data_q;
  logic [13:0] threshold_q;
  logic [31:0] register_value;

  oxi_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  // The access is copied into core registers as the request arrives and
  // performed in the next cycle. A synchronized APB reset stops an access
  // that has not been copied yet, never one that has.
  assign access_start = request_seen & ~acknowledge_q & ~perform_q & apb_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      perform_q     <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      perform_q <= access_start;
      if (perform_q) begin
        acknowledge_q <= 1'b1;
      end else if (~request_seen | ~apb_ready) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      core_write_q   <= held_write_q;
      core_address_q <= held_address_q;
      core_data_q    <= held_data_q;
    end
  end

  assign register_write      = perform_q & core_write_q;
  assign register_address    = core_address_q;
  assign register_write_data = core_data_q;

  // Threshold
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      threshold_q <= 14'd0;
    end else if (register_write & (core_address_q == THRESHOLD_ADDRESS)) begin
      threshold_q <= core_data_q[13:0];
    end
  end

  assign threshold = threshold_q;

  // Read data, changed only by a read
  always_comb begin
    register_value = 32'd0;
    if (core_address_q == STATUS_ADDRESS) begin
      register_value = {23'd0, running, 3'd0, status};
    end else if (core_address_q == THRESHOLD_ADDRESS) begin
      register_value = {18'd0, threshold_q};
    end else if (core_address_q[11:10] == 2'b01) begin
      register_value = {25'd0, cal_read_code};
    end else if (core_address_q[11:8] == 4'h8) begin
      register_value = {8'd0, map_read_colour};
    end
  end

  logic read_clock;

  oxi_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (perform_q & ~core_write_q),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data_q <= register_value;
  end

endmodule
