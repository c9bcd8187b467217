// ===========================================================================
// eco_spec_model.sv : update rules of the late change, as written
// ===========================================================================

module eco_spec_model
  import btb_pkg::*;
#(
  parameter int WAYS = 7
) (
  input  logic [TAG_W-1:0]      req_tag,
  input  logic [3:0]            req_slot,
  input  logic [1:0]            req_type,
  input  logic [1:0]            req_class,
  input  logic [FIELD_W-1:0]    req_field,
  input  logic                  req_taken,
  input  logic [1:0][ROW_W-1:0] rd_meta,
  input  logic [1:0][ROW_W-1:0] rd_target,
  input  logic [2:0]            plru_victim,

  output logic [2:0]            rule,
  output logic [2:0]            way,
  output logic                  write,
  output logic [ROW_W-1:0]      row_meta,
  output logic [ROW_W-1:0]      row_target
);

  // -------------------------------------------------------------------------
  // Hit and victim
  // -------------------------------------------------------------------------

  logic [7:0][31:0] meta_words;
  logic [7:0][31:0] target_words;
  logic [7:0]       valid;
  logic             hit;

  always_comb begin
    meta_words   = {rd_meta[1], rd_meta[0]};
    target_words = {rd_target[1], rd_target[0]};
    hit          = 1'b0;
    way          = 3'd0;
    for (int w = 0; w < 8; w++) begin
      valid[w] = (w < WAYS) && meta_words[w][META_VALID] && (^meta_words[w] == 1'b0);
      if (valid[w] && !hit && meta_words[w][30:15] == req_tag && meta_words[w][14:11] == req_slot) begin
        hit = 1'b1;
        way = 3'(w);
      end
    end
    if (!hit) begin
      way = plru_victim;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!valid[w]) begin
          way = 3'(w);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rule table
  // -------------------------------------------------------------------------

  logic [31:0] old_word;
  logic [31:0] old_field;
  logic [1:0]  old_type;
  logic [1:0]  old_class;
  logic [1:0]  old_hyst;
  logic        old_mark;
  logic        differs;
  logic        indirect;

  assign old_word  = meta_words[way];
  assign old_field = target_words[way];
  assign old_type  = old_word[10:9];
  assign old_class = old_word[8:7];
  assign old_hyst  = old_word[6:5];
  assign old_mark  = old_word[0];
  assign differs   = (old_type != req_type) || (old_class != req_class) || (old_field != req_field);
  assign indirect  = (old_type == TYPE_INDIRECT) && (req_type == TYPE_INDIRECT);

  always_comb begin
    if (req_taken && !hit) begin
      rule = 3'd1;
    end else if (req_taken && indirect && differs && !old_mark) begin
      rule = 3'd2;
    end else if (req_taken && indirect && differs) begin
      rule = 3'd3;
    end else if (req_taken && differs) begin
      rule = 3'd4;
    end else if (req_taken) begin
      rule = 3'd5;
    end else if (req_type == TYPE_COND && hit) begin
      rule = 3'd6;
    end else begin
      rule = 3'd7;
    end
  end

  // -------------------------------------------------------------------------
  // New word of the way
  // -------------------------------------------------------------------------

  logic [31:0] new_word;
  logic [31:0] new_field;

  always_comb begin
    new_word  = old_word;
    new_field = old_field;
    write     = 1'b1;
    case (rule)
      3'd1: begin
        new_word        = '0;
        new_word[31]    = 1'b1;
        new_word[30:15] = req_tag;
        new_word[14:11] = req_slot;
        new_word[10:9]  = req_type;
        new_word[8:7]   = req_class;
        new_word[6:5]   = 2'd1;
        new_field       = req_field;
      end
      3'd2: begin
        new_word[6:5]   = 2'd1;
        new_word[0]     = 1'b1;
      end
      3'd3, 3'd4: begin
        new_word[10:9]  = req_type;
        new_word[8:7]   = req_class;
        new_word[6:5]   = 2'd1;
        new_word[0]     = 1'b0;
        new_field       = req_field;
      end
      3'd5: begin
        new_word[6:5]   = (old_hyst == 2'd3) ? 2'd3 : old_hyst + 2'd1;
        new_word[0]     = 1'b0;
        write           = old_hyst != 2'd3;
      end
      3'd6: begin
        new_word[6:5]   = (old_hyst == 2'd0) ? 2'd0 : old_hyst - 2'd1;
        new_word[31]    = old_hyst > 2'd1;
      end
      default: begin
        write           = 1'b0;
      end
    endcase

    // Even parity over the whole word
    new_word[4] = 1'b0;
    new_word[4] = ^new_word;
  end

  // -------------------------------------------------------------------------
  // Written rows
  // -------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (way[2] && 4 + k >= WAYS) begin
        row_meta[32 * k +: 32]   = '0;
        row_target[32 * k +: 32] = '0;
      end else if (way[1:0] == 2'(k)) begin
        row_meta[32 * k +: 32]   = new_word;
        row_target[32 * k +: 32] = new_field;
      end else begin
        row_meta[32 * k +: 32]   = meta_words[{way[2], 2'(k)}];
        row_target[32 * k +: 32] = target_words[{way[2], 2'(k)}];
      end
    end
  end

endmodule
