// AHB-Lite registers

module lpe_ahb_regs
  import lpe_pkg::*;
#(
  parameter int CFG_BITS = 6 * TAPS + 48
) (
  input  logic                hclk,
  input  logic                rst_n,
  input  logic                core_in_reset,

  input  logic                hsel,
  input  logic [11:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,
  output logic                irq,

  output logic                cfg_load,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_busy,

  input  logic                status_strobe,
  input  logic                status_halted,
  input  logic                status_frame_active,
  input  logic                status_readout_active,
  input  logic [15:0]         status_frame_count,
  input  logic [6:0]          status_events,

  output logic                cmd_load,
  output logic [44:0]         cmd_data,
  input  logic                cmd_busy,
  input  logic                resp_strobe,
  input  logic                resp_refused,
  input  logic [31:0]         resp_rdata
);

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_WINDOW = 4'h2;
  localparam logic [3:0] REG_THRESH = 4'h3;
  localparam logic [3:0] REG_AVG = 4'h4;
  localparam logic [3:0] REG_COEF0 = 4'h5;
  localparam logic [3:0] REG_COEF1 = 4'h6;
  localparam logic [3:0] REG_STATUS = 4'h7;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h8;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h9;
  localparam logic [3:0] REG_FRAME_COUNT = 4'hA;
  localparam logic [3:0] REG_HOST_ADDR = 4'hC;
  localparam logic [3:0] REG_HOST_WDATA = 4'hD;
  localparam logic [3:0] REG_HOST_CMD = 4'hE;
  localparam logic [3:0] REG_HOST_RDATA = 4'hF;

  localparam logic [31:0] ID_VALUE = 32'h4C50_4510 + 32'(TAPS);

  function automatic logic [5:0] coef_reset(int k);
    case (TAPS)
      3: return (k == 1) ? 6'd8 : 6'd4;
      5: return (k == 2) ? 6'd6 : ((k == 1 || k == 3) ? 6'd4 : 6'd1);
      default: return (k < 4) ? 6'(k + 1) : 6'(7 - k);
    endcase
  endfunction

  logic        unused_htrans;
  logic        take;
  logic [3:0]  index;
  logic        mapped;
  logic        refuse;
  logic        write_q;
  logic [3:0]  write_index_q;
  logic [15:0] write_select;

  logic [2:0]           ctrl_q;
  logic [9:0]           start_q;
  logic [9:0]           width_q;
  logic                 mirror_q;
  logic [9:0]           offset_q;
  logic [7:0]           gain_q;
  logic [2:0]           bg_shift_q;
  logic [2:0]           noise_shift_q;
  logic [TAPS-1:0][5:0] coef_q;
  logic [7:0]           irq_status_q;
  logic [7:0]           irq_enable_q;
  logic [11:0]          host_addr_q;
  logic [31:0]          host_wdata_q;
  logic [31:0]          host_rdata_q;
  logic                 host_busy_q;
  logic                 host_refused_q;
  logic                 host_write_q;
  logic                 cfg_pending_q;

  logic [2:0]           ctrl_d;
  logic [9:0]           start_d;
  logic [9:0]           width_d;
  logic                 mirror_d;
  logic [9:0]           offset_d;
  logic [7:0]           gain_d;
  logic [2:0]           bg_shift_d;
  logic [2:0]           noise_shift_d;
  logic [TAPS-1:0][5:0] coef_d;
  logic [7:0]           irq_status_d;
  logic [7:0]           irq_enable_d;
  logic [11:0]          host_addr_d;
  logic [31:0]          host_wdata_d;
  logic [31:0]          host_rdata_d;
  logic [7:0]           irq_set;
  logic [31:0]          coef0_d;
  logic [31:0]          coef1_d;
  logic [31:0]          status_value;
  logic [31:0]          read_value;

  logic cmd_go;
  logic cmd_accept;
  logic resp_done;
  logic cfg_write;
  logic core_ready;

  // Decode the address phase
  assign unused_htrans = htrans[0];
  assign take = hsel && hready && htrans[1];
  assign index = haddr[5:2];
  assign mapped = haddr[11:6] == 6'd0 && haddr[1:0] == 2'd0 && index != 4'hB;
  assign refuse = !mapped || hsize != 3'd2 || (hwrite && index == REG_HOST_CMD && core_in_reset);

  // Register the data phase and response
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_index_q <= 4'd0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      write_q <= take && hwrite && !refuse;
      write_index_q <= index;
      // Answer ERROR over two cycles
      hreadyout <= !(take && refuse);
      hresp <= (take && refuse) || !hreadyout;
    end
  end

  always_comb begin
    write_select = '0;
    write_select[write_index_q] = write_q;
  end

  // Collect events
  assign resp_done = resp_strobe && host_busy_q;

  always_comb begin
    irq_set = 8'h00;
    if (status_strobe) begin
      irq_set[5:0] = status_events[5:0];
      irq_set[7] = status_events[6];
    end
    irq_set[6] = resp_done && !resp_refused;
  end

  // Compute next values
  always_comb begin
    ctrl_d = ctrl_q;
    start_d = start_q;
    width_d = width_q;
    mirror_d = mirror_q;
    offset_d = offset_q;
    gain_d = gain_q;
    bg_shift_d = bg_shift_q;
    noise_shift_d = noise_shift_q;
    coef_d = coef_q;
    irq_enable_d = irq_enable_q;
    host_addr_d = host_addr_q;
    host_wdata_d = host_wdata_q;
    host_rdata_d = host_rdata_q;

    if (write_select[REG_CTRL]) begin
      ctrl_d = hwdata[2:0];
    end
    if (write_select[REG_WINDOW]) begin
      start_d = hwdata[9:0];
      width_d = hwdata[25:16];
      mirror_d = hwdata[31];
    end
    if (write_select[REG_THRESH]) begin
      offset_d = hwdata[9:0];
      gain_d = hwdata[23:16];
    end
    if (write_select[REG_AVG]) begin
      bg_shift_d = hwdata[2:0];
      noise_shift_d = hwdata[6:4];
    end
    for (int k = 0; k < TAPS; k++) begin
      if (k < 4 && write_select[REG_COEF0]) begin
        coef_d[k] = hwdata[8*(k%4)+:6];
      end
      if (k >= 4 && write_select[REG_COEF1]) begin
        coef_d[k] = hwdata[8*(k%4)+:6];
      end
    end
    if (write_select[REG_IRQ_ENABLE]) begin
      irq_enable_d = hwdata[7:0];
    end
    if (write_select[REG_HOST_ADDR]) begin
      host_addr_d = hwdata[11:0];
    end
    if (write_select[REG_HOST_WDATA]) begin
      host_wdata_d = hwdata;
    end
    if (resp_done && !resp_refused && !host_write_q) begin
      host_rdata_d = resp_rdata;
    end

    // Let a new event win over a clear
    irq_status_d = irq_status_q;
    if (write_select[REG_IRQ_STATUS]) begin
      irq_status_d = irq_status_q & ~hwdata[7:0];
    end
    irq_status_d = irq_status_d | irq_set;
  end

  // Store the registers
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 3'd0;
      start_q <= 10'd0;
      width_q <= 10'd512;
      mirror_q <= 1'b0;
      offset_q <= 10'h010;
      gain_q <= 8'h40;
      bg_shift_q <= 3'd3;
      noise_shift_q <= 3'd3;
      for (int k = 0; k < TAPS; k++) begin
        coef_q[k] <= coef_reset(k);
      end
      irq_status_q <= 8'h00;
      irq_enable_q <= 8'h00;
      host_addr_q <= 12'd0;
      host_wdata_q <= 32'd0;
      host_rdata_q <= 32'd0;
      irq <= 1'b0;
    end else begin
      ctrl_q <= ctrl_d;
      start_q <= start_d;
      width_q <= width_d;
      mirror_q <= mirror_d;
      offset_q <= offset_d;
      gain_q <= gain_d;
      bg_shift_q <= bg_shift_d;
      noise_shift_q <= noise_shift_d;
      coef_q <= coef_d;
      irq_status_q <= irq_status_d;
      irq_enable_q <= irq_enable_d;
      host_addr_q <= host_addr_d;
      host_wdata_q <= host_wdata_d;
      host_rdata_q <= host_rdata_d;
      irq <= |(irq_status_d & irq_enable_d);
    end
  end

  // Send the configuration
  // The whole set goes again after any write to it and after either reset.
  assign cfg_write = write_q && write_index_q >= REG_CTRL && write_index_q <= REG_COEF1;
  assign cfg_load = cfg_pending_q && !cfg_busy && !core_in_reset;
  assign cfg_data = {coef_q, noise_shift_q, bg_shift_q, gain_q, offset_q, mirror_q, width_q, start_q, ctrl_q};

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending_q <= 1'b1;
    end else begin
      cfg_pending_q <= core_in_reset || cfg_write || (cfg_pending_q && !cfg_load);
    end
  end

  assign core_ready = !cfg_pending_q && !cfg_busy && !core_in_reset;

  // Start host commands
  // A command is refused here while another one is in progress, and by the core when it is not halted.
  assign cmd_go = write_select[REG_HOST_CMD] && hwdata[0];
  assign cmd_accept = cmd_go && !host_busy_q && !cmd_busy;
  assign cmd_load = cmd_accept;
  assign cmd_data = {hwdata[1], host_addr_q, host_wdata_q};

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy_q <= 1'b0;
    end else if (core_in_reset) begin
      host_busy_q <= 1'b0;
    end else if (cmd_accept) begin
      host_busy_q <= 1'b1;
    end else if (resp_strobe) begin
      host_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      host_refused_q <= 1'b0;
      host_write_q <= 1'b0;
    end else begin
      if (cmd_go) begin
        host_refused_q <= !cmd_accept;
      end else if (resp_done && resp_refused) begin
        host_refused_q <= 1'b1;
      end
      if (cmd_accept) begin
        host_write_q <= hwdata[1];
      end
    end
  end

  // Read the next values
  // A read right after a write then returns the written value.
  always_comb begin
    coef0_d = '0;
    coef1_d = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (k < 4) begin
        coef0_d[8*(k%4)+:6] = coef_d[k];
      end else begin
        coef1_d[8*(k%4)+:6] = coef_d[k];
      end
    end
  end

  assign status_value = {26'd0, status_readout_active, status_frame_active, host_refused_q, host_busy_q,
                         status_halted, core_ready};

  always_comb begin
    case (index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {29'd0, ctrl_d};
      REG_WINDOW: read_value = {mirror_d, 5'd0, width_d, 6'd0, start_d};
      REG_THRESH: read_value = {8'd0, gain_d, 6'd0, offset_d};
      REG_AVG: read_value = {25'd0, noise_shift_d, 1'b0, bg_shift_d};
      REG_COEF0: read_value = coef0_d;
      REG_COEF1: read_value = coef1_d;
      REG_STATUS: read_value = status_value;
      REG_IRQ_STATUS: read_value = {24'd0, irq_status_d};
      REG_IRQ_ENABLE: read_value = {24'd0, irq_enable_d};
      REG_FRAME_COUNT: read_value = {16'd0, status_frame_count};
      REG_HOST_ADDR: read_value = {20'd0, host_addr_d};
      REG_HOST_WDATA: read_value = host_wdata_d;
      REG_HOST_RDATA: read_value = host_rdata_d;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (take && !hwrite && !refuse) begin
      hrdata <= read_value;
    end
  end

endmodule
