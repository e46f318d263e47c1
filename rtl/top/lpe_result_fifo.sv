// Result FIFO and output registers

module lpe_result_fifo #(
  parameter int PTR_BITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        slot_free,

  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  output logic        trailer_sent
);

  localparam int SLOTS = 2 ** PTR_BITS;

  logic [SLOTS-1:0][63:0] mem_data_q;
  logic [SLOTS-1:0]       mem_last_q;
  logic [PTR_BITS-1:0]    write_ptr_q;
  logic [PTR_BITS-1:0]    read_ptr_q;
  logic [PTR_BITS:0]      count_q;

  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;

  logic pop;
  logic move;
  logic reload;

  // Store beats
  always_ff @(posedge clk) begin
    if (push) begin
      mem_data_q[write_ptr_q] <= push_data;
      mem_last_q[write_ptr_q] <= push_last;
    end
  end

  // Pop into the skid register
  // A pop needs only an empty skid register, so res_ready drives nothing but the output muxes.
  assign pop = count_q != '0 && !skid_valid_q;
  assign slot_free = pop;
  assign move = res_valid && res_ready;
  assign reload = !res_valid || move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // Drive the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q <= 1'b0;
      trailer_sent <= 1'b0;
    end else begin
      trailer_sent <= move && res_last;
      if (reload) begin
        if (skid_valid_q) begin
          res_valid <= 1'b1;
          res_last <= skid_last_q;
          skid_valid_q <= 1'b0;
        end else begin
          res_valid <= pop;
          res_last <= pop && mem_last_q[read_ptr_q];
        end
      end else if (pop) begin
        skid_valid_q <= 1'b1;
        skid_last_q <= mem_last_q[read_ptr_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      res_data <= skid_valid_q ? skid_data_q : mem_data_q[read_ptr_q];
    end else if (pop) begin
      skid_data_q <= mem_data_q[read_ptr_q];
    end
  end

  // Never push into a full FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      assert (count_q != (PTR_BITS+1)'(SLOTS));
    end
  end

endmodule
