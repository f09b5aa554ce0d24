// Pipelined select of the winning branch's buffer reads for the fine estimator.
module bre_bank_mux #(
  parameter int BRANCHES = 6,
  parameter int WEST = (BRANCHES + 1) / 2    // branches 0 to WEST-1 lie west of the centre
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cancel,
  input  logic [2:0]               read_branch,
  input  logic                     read_req,
  input  logic [7:0]               read_addr,
  output logic                     word_valid,
  output logic [47:0]              word_data,
  output logic [BRANCHES-1:0]      rd_req,
  output logic [8*BRANCHES-1:0]    rd_addr,
  input  logic [BRANCHES-1:0]      rd_valid,
  input  logic [48*BRANCHES-1:0]   rd_data
);

  logic [BRANCHES-1:0] select;
  logic [BRANCHES-1:0] enable;      // one-hot, registered on each side
  logic                west_read;
  logic                east_read;
  logic [7:0]          west_addr;
  logic [7:0]          east_addr;
  logic                west_gather_valid;
  logic                east_gather_valid;
  logic [47:0]         west_gather;
  logic [47:0]         east_gather;
  logic                west_valid;
  logic                east_valid;
  logic [47:0]         west_data;
  logic [47:0]         east_data;

  // BRANCH SELECT
  always_comb begin
    for (int k = 0; k < BRANCHES; k++) begin
      select[k] = read_branch == 3'(k);
    end
  end

  // REQUEST AND ADDRESS TOWARDS THE BRANCHES
  // Each side takes only the addresses of its own reads, so the address
  // wires of the other side stay quiet.
  assign west_read = read_req && read_branch < 3'(WEST);
  assign east_read = read_req && read_branch >= 3'(WEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      rd_req <= '0;
      west_addr <= '0;
      east_addr <= '0;
    end else begin
      enable <= select;
      rd_req <= (cancel || !read_req) ? '0 : select;
      if (west_read) begin
        west_addr <= read_addr;
      end
      if (east_read) begin
        east_addr <= read_addr;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BRANCHES; k++) begin
      rd_addr[8*k +: 8] = (k < WEST) ? west_addr : east_addr;
    end
  end

  // GATHER ON EACH SIDE
  always_comb begin
    west_gather_valid = 1'b0;
    east_gather_valid = 1'b0;
    west_gather = '0;
    east_gather = '0;
    for (int k = 0; k < BRANCHES; k++) begin
      if (k < WEST) begin
        west_gather_valid = west_gather_valid | (rd_valid[k] & enable[k]);
        west_gather = west_gather | (rd_data[48*k +: 48] & {48{enable[k]}});
      end else begin
        east_gather_valid = east_gather_valid | (rd_valid[k] & enable[k]);
        east_gather = east_gather | (rd_data[48*k +: 48] & {48{enable[k]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= west_gather_valid && !cancel;
      east_valid <= east_gather_valid && !cancel;
    end
  end

  // The side not selected gathers zero, so the centre needs only an OR.
  always_ff @(posedge clk) begin
    west_data <= west_gather;
    east_data <= east_gather;
  end

  // CENTRE
  assign word_valid = west_valid | east_valid;
  assign word_data = west_data | east_data;

endmodule
