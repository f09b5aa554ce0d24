// Pair packing and access sequencing for the branch's buffer SRAM.
module bre_buffer_writer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               func_block,
  input  logic signed [11:0] derot_i,
  input  logic signed [11:0] derot_q,
  input  logic               rd_req,
  input  logic [7:0]         rd_addr,
  output logic               mem_enable,
  output logic               mem_write,
  output logic               mem_read,
  output logic [7:0]         mem_addr,
  output logic [47:0]        mem_data
);

  // The derotated sample of sample_count is on derot_i and derot_q, so the
  // count is loaded four samples early at the start.
  localparam logic [8:0] COUNT_AT_START = 9'd508;

  logic [8:0]  sample_count;
  logic [23:0] even_pair;
  logic [23:0] odd_pair;
  logic        write_next;
  logic        read_waiting;
  logic [7:0]  read_addr_next;
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic        enable_q;
  logic        write_q;
  logic        read_q;

  // SAMPLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (start) begin
      sample_count <= COUNT_AT_START;
    end else begin
      sample_count <= sample_count + 9'd1;
    end
  end

  // PAIR PACKING
  // Each half is loaded every second cycle and then holds through the write.
  always_ff @(posedge clk) begin
    if (!sample_count[0]) begin
      even_pair <= {derot_q, derot_i};
    end
    if (sample_count[0]) begin
      odd_pair <= {derot_q, derot_i};
    end
  end

  assign mem_data = {odd_pair, even_pair};

  // ACCESS SEQUENCING
  // A pair is written in the cycle after its odd sample. A read that meets
  // that cycle waits in the pending register for the next one, which is free.
  assign write_next = sample_count[0];
  assign read_waiting = pending_valid || rd_req;
  assign read_addr_next = pending_valid ? pending_addr : rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      pending_valid <= 1'b0;
    end else if (func_block) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      enable_q <= write_next || read_waiting;
      write_q <= write_next;
      read_q <= !write_next && read_waiting;
      pending_valid <= write_next ? read_waiting : pending_valid && rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      pending_addr <= read_addr_next;
      mem_addr <= sample_count[8:1];
    end else begin
      pending_addr <= rd_addr;
      mem_addr <= read_addr_next;
    end
  end

  // The block is applied after the registers as well, so no functional
  // access reaches the macro in the first cycle of a BIST hand-over.
  assign mem_enable = enable_q && !func_block;
  assign mem_write = write_q && !func_block;
  assign mem_read = read_q && !func_block;

endmodule
