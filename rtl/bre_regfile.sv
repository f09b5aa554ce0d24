// Register file on ctl_clk with the control side of the commit and snapshot crossings.
module bre_regfile #(
  parameter int BRANCHES = 6
) (
  input  logic                  ctl_clk,
  input  logic                  ctl_rst_n,          // reset synchronizer output
  input  logic                  ctl_clocked_rst_n,  // ctl_clk reset asserted at a clock edge
  input  logic                  clk_rst_n,          // clk domain reset synchronizer output

  // REGISTER PORT
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // COMMIT CROSSING
  output logic                  ctl_alive,
  output logic                  commit_req,
  input  logic                  commit_ack,         // clk domain
  input  logic                  clk_ready,          // clk domain
  output logic [7:0]            committed_w_half,
  output logic [9:0]            committed_s,
  output logic [17:0]           committed_threshold,
  output logic [31:0]           committed_nco_start,
  output logic [31:0]           committed_nco_spacing,
  output logic [3:0]            committed_quant,
  output logic [31:0]           committed_uw_i,
  output logic [31:0]           committed_uw_q,

  // SNAPSHOT CROSSING
  output logic                  snap_req,
  input  logic                  snap_ack,           // clk domain
  input  logic [5:0]            held_search,        // held data from the clk domain
  input  logic                  held_running,
  input  logic                  held_waiting,
  input  logic                  held_mbist_done,
  input  logic                  held_mbist_fail,
  input  logic [BRANCHES+3:0]   held_macro_fail,
  input  logic [15:0]           held_locks,
  input  logic [15:0]           held_fines,
  input  logic [15:0]           held_fine_busy,
  input  logic [15:0]           held_lock_drops,
  input  logic [15:0]           held_fine_drops
);

  localparam logic [7:0]  RESET_W_HALF    = 8'd64;
  localparam logic [9:0]  RESET_S         = 10'd512;
  localparam logic [17:0] RESET_THRESHOLD = 18'h10000;
  localparam logic [3:0]  RESET_QUANT     = 4'd8;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_COMMIT      = 8'h01;
  localparam logic [7:0] ADDR_FRAME       = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h03;
  localparam logic [7:0] ADDR_NCO_START   = 8'h04;
  localparam logic [7:0] ADDR_NCO_SPACING = 8'h05;
  localparam logic [7:0] ADDR_QUANT       = 8'h06;
  localparam logic [7:0] ADDR_UW_I        = 8'h07;
  localparam logic [7:0] ADDR_UW_Q        = 8'h08;
  localparam logic [7:0] ADDR_ENGINE      = 8'h10;
  localparam logic [7:0] ADDR_LOCKS       = 8'h11;
  localparam logic [7:0] ADDR_FINES       = 8'h12;
  localparam logic [7:0] ADDR_FINE_BUSY   = 8'h13;
  localparam logic [7:0] ADDR_LOCK_DROPS  = 8'h14;
  localparam logic [7:0] ADDR_FINE_DROPS  = 8'h15;

  localparam logic [31:0] ID_VALUE = {16'h4742, 8'd1, 8'(BRANCHES)};

  // registers
  logic [7:0]  w_half;
  logic [9:0]  slots;
  logic [17:0] threshold;
  logic [31:0] nco_start;
  logic [31:0] nco_spacing;
  logic [3:0]  quant;
  logic [31:0] uw_i;
  logic [31:0] uw_q;

  // snapshot
  logic [5:0]          snap_search;
  logic                snap_running;
  logic                snap_waiting;
  logic                snap_mbist_done;
  logic                snap_mbist_fail;
  logic [BRANCHES+3:0] snap_macro_fail;
  logic [15:0]         snap_locks;
  logic [15:0]         snap_fines;
  logic [15:0]         snap_fine_busy;
  logic [15:0]         snap_lock_drops;
  logic [15:0]         snap_fine_drops;

  logic [1:0]  settle;
  logic        decide;
  logic        serving;
  logic        commit_ack_sync;
  logic        clk_ready_sync;
  logic        snap_ack_sync;
  logic        commit_go;
  logic        commit_busy;
  logic        commit_write;
  logic        commit_launch;
  logic        reload_defaults;
  logic        both_rst_n;
  logic        committed_defined;
  logic        snap_launch;
  logic        snap_take;
  logic        acked;
  logic        access;
  logic        write;
  logic [31:0] read_data;

  // SYNCHRONIZERS
  bre_sync commit_ack_synchronizer (
    .clk   (ctl_clk),
    .rst_n (ctl_clocked_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  bre_sync clk_ready_synchronizer (
    .clk   (ctl_clk),
    .rst_n (ctl_clocked_rst_n),
    .d     (clk_ready),
    .q     (clk_ready_sync)
  );

  bre_sync snap_ack_synchronizer (
    .clk   (ctl_clk),
    .rst_n (ctl_clocked_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  // START AFTER RESET
  // The synchronizers read 0 for two cycles after reset, so CLK_READY is judged on the third edge. The clocked
  // reset ends one edge after the pin's synchronizer, so the port serves from the next edge, the seventh after
  // ctl_rst_n rises.
  assign decide = settle == 2'd2;

  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n) begin
      settle  <= 2'd0;
      serving <= 1'b0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;
      serving <= settle[1];
    end
  end

  // The clk domain takes a reload only while ctl_alive is high. It falls with the pin's synchronizer, at once,
  // so a committed set that a reset of both domains has undefined is never taken; serving falls only with the
  // clocked reset, up to two edges later. It rises one edge after serving, once any reload of the reset values
  // has been made. Nothing in this domain reads it.
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n)
      ctl_alive <= 1'b0;
    else
      ctl_alive <= serving;
  end

  // REGISTER PORT
  // acked follows cfg_ack on the clocked reset, so the access decode does not change when cfg_ack clears as
  // ctl_rst_n falls
  assign access = cfg_req && !acked && serving;
  assign write  = access && cfg_we;

  always_comb begin
    read_data = 32'd0;
    case (cfg_addr)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_COMMIT:      read_data = {30'd0, clk_ready_sync, commit_busy};
      ADDR_FRAME:       read_data = {6'd0, slots, 7'd0, w_half, 1'b0};
      ADDR_THRESHOLD:   read_data = {14'd0, threshold};
      ADDR_NCO_START:   read_data = nco_start;
      ADDR_NCO_SPACING: read_data = nco_spacing;
      ADDR_QUANT:       read_data = {28'd0, quant};
      ADDR_UW_I:        read_data = uw_i;
      ADDR_UW_Q:        read_data = uw_q;
      ADDR_ENGINE: begin
        read_data[5:0]              = snap_search;
        read_data[8]                = snap_running;
        read_data[9]                = snap_waiting;
        read_data[10]               = snap_mbist_done;
        read_data[11]               = snap_mbist_fail;
        read_data[BRANCHES+19:16]   = snap_macro_fail;
      end
      ADDR_LOCKS:       read_data = {16'd0, snap_locks};
      ADDR_FINES:       read_data = {16'd0, snap_fines};
      ADDR_FINE_BUSY:   read_data = {16'd0, snap_fine_busy};
      ADDR_LOCK_DROPS:  read_data = {16'd0, snap_lock_drops};
      ADDR_FINE_DROPS:  read_data = {16'd0, snap_fine_drops};
      default:          read_data = 32'd0;
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n)
      acked <= 1'b0;
    else if (access)
      acked <= 1'b1;
    else if (acked && !cfg_req)
      acked <= 1'b0;
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (access) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= cfg_we ? 32'd0 : read_data;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // CONFIGURATION REGISTERS
  // The committed set has no reset and loads from these registers under commit_write, so every register here
  // but cfg_ack, cfg_rdata and ctl_alive takes the clocked reset. A fall of ctl_rst_n just before a commit's
  // edge then changes neither the data nor the enable at that edge.
  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n) begin
      w_half      <= RESET_W_HALF;
      slots       <= RESET_S;
      threshold   <= RESET_THRESHOLD;
      nco_start   <= 32'd0;
      nco_spacing <= 32'd0;
      quant       <= RESET_QUANT;
      uw_i        <= 32'd0;
      uw_q        <= 32'd0;
    end else if (write) begin
      case (cfg_addr)
        ADDR_FRAME: begin
          w_half <= cfg_wdata[8:1];
          slots  <= cfg_wdata[25:16];
        end
        ADDR_THRESHOLD:   threshold   <= cfg_wdata[17:0];
        ADDR_NCO_START:   nco_start   <= cfg_wdata;
        ADDR_NCO_SPACING: nco_spacing <= cfg_wdata;
        ADDR_QUANT:       quant       <= cfg_wdata[3:0];
        ADDR_UW_I:        uw_i        <= cfg_wdata;
        ADDR_UW_Q:        uw_q        <= cfg_wdata;
        default: ;
      endcase
    end
  end

  // COMMIT
  assign commit_busy     = commit_go || commit_req || commit_ack_sync;
  assign commit_write    = write && cfg_addr == ADDR_COMMIT && cfg_wdata[0] && !commit_busy;
  assign reload_defaults = decide && !clk_ready_sync && !committed_defined;
  assign commit_launch   = serving && !commit_req && !commit_ack_sync && (commit_go || !clk_ready_sync);

  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n)
      commit_go <= 1'b0;
    else if (commit_write)
      commit_go <= 1'b1;
    else if (commit_launch)
      commit_go <= 1'b0;
  end

  // Only a reset of both domains at once clears the flag, so the committed set
  // survives a reset of either domain alone and the clk reload after rst_n gets
  // it. clk_rst_n releases the flag only while the ctl_clk domain is still in
  // reset and the flag's input is 0, so that release is not timed to ctl_clk.
  assign both_rst_n = ctl_rst_n || clk_rst_n;

  always_ff @(posedge ctl_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      committed_defined <= 1'b0;
    else if (reload_defaults)
      committed_defined <= 1'b1;
  end

  // The committed set and its request have no reset, so a transfer in flight
  // completes with the set it carries when ctl_rst_n falls
  always_ff @(posedge ctl_clk) begin
    if (reload_defaults) begin
      committed_w_half      <= RESET_W_HALF;
      committed_s           <= RESET_S;
      committed_threshold   <= RESET_THRESHOLD;
      committed_nco_start   <= 32'd0;
      committed_nco_spacing <= 32'd0;
      committed_quant       <= RESET_QUANT;
      committed_uw_i        <= 32'd0;
      committed_uw_q        <= 32'd0;
    end else if (commit_write) begin
      committed_w_half      <= w_half;
      committed_s           <= slots;
      committed_threshold   <= threshold;
      committed_nco_start   <= nco_start;
      committed_nco_spacing <= nco_spacing;
      committed_quant       <= quant;
      committed_uw_i        <= uw_i;
      committed_uw_q        <= uw_q;
    end
  end

  // The request is undefined at power-up until the defaults are loaded, and the
  // clk domain takes no reload while ctl_alive is low
  always_ff @(posedge ctl_clk) begin
    if (reload_defaults)
      commit_req <= 1'b0;
    else if (commit_launch)
      commit_req <= 1'b1;
    else if (commit_ack_sync)
      commit_req <= 1'b0;
  end

  // SNAPSHOT
  assign snap_launch = serving && !snap_req && !snap_ack_sync;
  assign snap_take   = snap_req && snap_ack_sync;

  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n)
      snap_req <= 1'b0;
    else if (snap_launch)
      snap_req <= 1'b1;
    else if (snap_take)
      snap_req <= 1'b0;
  end

  always_ff @(posedge ctl_clk or negedge ctl_clocked_rst_n) begin
    if (!ctl_clocked_rst_n) begin
      snap_search     <= 6'd0;
      snap_running    <= 1'b0;
      snap_waiting    <= 1'b0;
      snap_mbist_done <= 1'b0;
      snap_mbist_fail <= 1'b0;
      snap_macro_fail <= '0;
      snap_locks      <= 16'd0;
      snap_fines      <= 16'd0;
      snap_fine_busy  <= 16'd0;
      snap_lock_drops <= 16'd0;
      snap_fine_drops <= 16'd0;
    end else if (snap_take) begin
      snap_search     <= held_search;
      snap_running    <= held_running;
      snap_waiting    <= held_waiting;
      snap_mbist_done <= held_mbist_done;
      snap_mbist_fail <= held_mbist_fail;
      snap_macro_fail <= held_macro_fail;
      snap_locks      <= held_locks;
      snap_fines      <= held_fines;
      snap_fine_busy  <= held_fine_busy;
      snap_lock_drops <= held_lock_drops;
      snap_fine_drops <= held_fine_drops;
    end
  end

endmodule
