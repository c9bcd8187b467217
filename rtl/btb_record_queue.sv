// ===========================================================================
// btb_record_queue.sv : prediction record queue
// ===========================================================================

module btb_record_queue
  import btb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,

  // Write from L0'
  input  logic              push,
  input  logic [45:2]       push_pc,
  input  logic              push_taken,
  input  logic              push_block,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic [1:0]        push_type,
  input  logic [1:0]        push_class,
  input  logic [45:2]       push_target,
  input  logic              flush,

  // Record port
  output logic              pred_valid,
  input  logic              pred_ready,
  output logic [45:2]       pred_pc,
  output logic              pred_taken,
  output logic              pred_block,
  output logic [SLOT_W-1:0] pred_slot,
  output logic [1:0]        pred_type,
  output logic [1:0]        pred_class,
  output logic [45:2]       pred_target,

  // Registered transfer
  output logic              transfer
);

  localparam int RECORD_W = 44 + 1 + 1 + SLOT_W + 2 + 2 + 44;
  localparam int FIELDS_W = 1 + SLOT_W + 2 + 2 + 44;

  logic [RECORD_W-1:0] entry [RECORD_DEPTH];
  logic [FIELDS_W-1:0] push_fields;
  logic [2:0]          head;
  logic [2:0]          tail;
  logic                head_lap;
  logic                tail_lap;
  logic                empty;
  logic                pop;
  logic                closed;

  // -------------------------------------------------------------------------
  // Port closed in reset
  // -------------------------------------------------------------------------

  // The pointers clear one edge after rst rises, so the port is closed from
  // the first cycle of the reset by a register of its own
  always_ff @(posedge clk) begin
    closed <= port_rst;
  end

  // -------------------------------------------------------------------------
  // Pointers
  // -------------------------------------------------------------------------

  // Each pointer carries a lap bit, so equal pointers mean empty. Credits
  // keep the queue from overflowing.
  assign empty      = (head == tail) & (head_lap == tail_lap);
  assign pred_valid = ~empty & ~flush & ~closed;
  assign pop        = pred_valid & pred_ready;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      head     <= 3'd0;
      head_lap <= 1'b0;
    end else if (pop) begin
      head     <= (head == 3'(RECORD_DEPTH - 1)) ? 3'd0 : head + 3'd1;
      head_lap <= head_lap ^ (head == 3'(RECORD_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tail     <= 3'd0;
      tail_lap <= 1'b0;
    end else if (push) begin
      tail     <= (tail == 3'(RECORD_DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      tail_lap <= tail_lap ^ (tail == 3'(RECORD_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer <= 1'b0;
    end else begin
      transfer <= pop;
    end
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  // Fields of a record without a taken branch are written as zero
  assign push_fields = {push_block, push_slot, push_type, push_class, push_target} & {FIELDS_W{push_taken}};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= {push_pc, push_taken, push_fields};
    end
  end

  assign {pred_pc, pred_taken, pred_block, pred_slot, pred_type, pred_class, pred_target} = entry[head];

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk) disable iff (rst) !(push & ~pop & ~empty & (head == tail)));

endmodule
