// Record output register with the lock buffer and the fine FIFO behind it.
module bre_record_link
  import bre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,       // drop the queued records, in the cycle of sample 0
  input  logic                    cancel,        // drop the records arriving now
  input  logic                    lock_valid,
  input  logic [RECORD_WIDTH-1:0] lock_record,
  input  logic                    fine_valid,
  input  logic [RECORD_WIDTH-1:0] fine_record,
  input  logic                    rec_ready,
  output logic                    rec_valid,
  output logic [RECORD_WIDTH-1:0] rec_data,
  output logic                    lock_made,
  output logic                    fine_made,
  output logic                    lock_drop,
  output logic                    fine_drop
);

  localparam int LOCK_DEPTH = 2;
  localparam int FINE_DEPTH = 4;
  localparam int LOCK_ENTRIES = LOCK_DEPTH + 1;
  localparam int FINE_ENTRIES = FINE_DEPTH + 1;

  // Each queue has one entry more than its depth. The entry at the write
  // pointer is then always free, so an arriving record is written there
  // without waiting for rec_ready, and only the pointers decide whether it
  // was kept.
  logic [RECORD_WIDTH-1:0] lock_buffer [LOCK_ENTRIES];
  logic [1:0]              lock_read;
  logic [1:0]              lock_write;
  logic [1:0]              lock_count;
  logic [RECORD_WIDTH-1:0] fine_fifo [FINE_ENTRIES];
  logic [2:0]              fine_read;
  logic [2:0]              fine_write;
  logic [2:0]              fine_count;
  logic                    lock_in;
  logic                    fine_in;
  logic                    lock_waiting;
  logic                    fine_waiting;
  logic                    load;
  logic                    present_lock_buffer;
  logic                    present_lock_in;
  logic                    present_fine_fifo;
  logic                    present_fine_in;
  logic                    lock_push;
  logic                    fine_push;
  logic                    lock_store;
  logic                    fine_store;
  logic                    lock_full;
  logic                    fine_full;
  logic                    lock_overflow;   // a record found the lock buffer full
  logic                    fine_overflow;
  logic                    next_valid;
  logic [RECORD_WIDTH-1:0] next_data;

  // Next entry of a queue
  function automatic logic [2:0] advance(input logic [2:0] pointer, input int entries);
    return pointer == 3'(entries - 1) ? '0 : pointer + 1'b1;
  endfunction

  // SOURCE OF THE NEXT RECORD
  // Waiting lock records go first, then fine records, each kind in order.
  // The choice depends on registered state and the arriving records only.
  assign lock_in = lock_valid && !cancel;
  assign fine_in = fine_valid && !cancel;
  assign lock_waiting = lock_count != '0;
  assign fine_waiting = fine_count != '0;
  assign next_valid = lock_waiting || lock_in || fine_waiting || fine_in;

  always_comb begin
    if (lock_waiting) begin
      next_data = lock_buffer[lock_read];
    end else if (lock_in) begin
      next_data = lock_record;
    end else if (fine_waiting) begin
      next_data = fine_fifo[fine_read];
    end else begin
      next_data = fine_record;
    end
  end

  // HAND-OVER
  assign load = (!rec_valid || rec_ready) && !restart;

  assign present_lock_buffer = load && lock_waiting;
  assign present_lock_in = load && !lock_waiting && lock_in;
  assign present_fine_fifo = load && !lock_waiting && !lock_in && fine_waiting;
  assign present_fine_in = load && !lock_waiting && !lock_in && !fine_waiting && fine_in;

  // QUEUE ENTRY
  // A full queue that hands a record to the output in the same cycle has room.
  assign lock_full = lock_count == 2'(LOCK_DEPTH) && !present_lock_buffer;
  assign fine_full = fine_count == 3'(FINE_DEPTH) && !present_fine_fifo;
  assign lock_push = lock_in && !present_lock_in;
  assign fine_push = fine_in && !present_fine_in;
  assign lock_store = lock_push && !lock_full;
  assign fine_store = fine_push && !fine_full;

  // OUTPUT REGISTER
  // A restart keeps only the record on rec_data until it is taken. Records
  // of the old search that arrive in the start cycle are still presented or
  // queued, and the restart in the cycle after empties the queues.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (restart) begin
      if (rec_ready) begin
        rec_valid <= 1'b0;
      end
    end else if (load) begin
      rec_valid <= next_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (load) begin
      rec_data <= next_data;
    end
  end

  // LOCK BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_read <= '0;
      lock_write <= '0;
      lock_count <= '0;
    end else if (restart) begin
      lock_read <= '0;
      lock_write <= '0;
      lock_count <= '0;
    end else begin
      if (present_lock_buffer) begin
        lock_read <= 2'(advance(3'(lock_read), LOCK_ENTRIES));
      end
      if (lock_store) begin
        lock_write <= 2'(advance(3'(lock_write), LOCK_ENTRIES));
      end
      lock_count <= lock_count - 2'(present_lock_buffer) + 2'(lock_store);
    end
  end

  always_ff @(posedge clk) begin
    if (lock_in) begin
      lock_buffer[lock_write] <= lock_record;
    end
  end

  // FINE FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_read <= '0;
      fine_write <= '0;
      fine_count <= '0;
    end else if (restart) begin
      fine_read <= '0;
      fine_write <= '0;
      fine_count <= '0;
    end else begin
      if (present_fine_fifo) begin
        fine_read <= advance(fine_read, FINE_ENTRIES);
      end
      if (fine_store) begin
        fine_write <= advance(fine_write, FINE_ENTRIES);
      end
      fine_count <= fine_count - 3'(present_fine_fifo) + 3'(fine_store);
    end
  end

  always_ff @(posedge clk) begin
    if (fine_in) begin
      fine_fifo[fine_write] <= fine_record;
    end
  end

  // COUNTER PULSES
  // Registered, so that rec_ready does not reach the status counters. A drop
  // is counted one cycle late, so that a restart can take back the drop of a
  // record that arrived in its start cycle. The restart discards that record
  // in any case.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_made <= 1'b0;
      fine_made <= 1'b0;
      lock_overflow <= 1'b0;
      fine_overflow <= 1'b0;
      lock_drop <= 1'b0;
      fine_drop <= 1'b0;
    end else begin
      lock_made <= lock_in;
      fine_made <= fine_in;
      lock_overflow <= lock_push && lock_full;
      fine_overflow <= fine_push && fine_full;
      lock_drop <= lock_overflow && !restart;
      fine_drop <= fine_overflow && !restart;
    end
  end

endmodule
