// Free page candidates

module rfe_alloc_pick
  import rfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [NUM_BANKS-1:0][5:0]                 free_count,
  input  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0]  free_mask,
  input  logic [NUM_BANKS-1:0]                      gather_busy,
  input  logic [NUM_BANKS-1:0]                      free_bank,
  input  logic [1:0][SLOTS_PER_BANK-1:0]            free_slot,

  output logic [1:0][1:0]                           candidate_valid,
  output logic [1:0][1:0][BANK_W-1:0]               candidate_bank,
  output logic [1:0][1:0][SLOT_W-1:0]               candidate_slot,
  output logic [1:0][1:0][NUM_BANKS-1:0]            candidate_onehot
);

  // Each parity keeps its two best banks with a free page, ranked by gather-free, then free
  // count. The caller drops the first when it is the open page's bank, so the second is needed.
  // The ranking is registered a cycle earlier to split the path. Validity and the free slot come
  // from the current lists, and the pages being released this cycle count as free already,
  // because the candidates are used in the next cycle, when they are.

  localparam int HALF = NUM_BANKS / 2;
  localparam int KEY_W = 7;

  // Lowest free slot of every bank
  logic [NUM_BANKS-1:0][SLOTS_PER_BANK-1:0] next_mask;
  logic [NUM_BANKS-1:0]                     next_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]         first_free;

  // Find the lowest set bit in four groups of eight side by side, then pick the
  // group, so that the encoder is two short chains rather than one of 32
  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [SLOTS_PER_BANK-1:0] mask);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_first;
    logic [1:0]      group;
    for (int g = 0; g < 4; g++) begin
      group_any[g]   = |mask[8 * g +: 8];
      group_first[g] = '0;
      for (int s = 7; s >= 0; s--) begin
        if (mask[8 * g + s])
          group_first[g] = 3'(s);
      end
    end
    if (group_any[0])
      group = 2'd0;
    else if (group_any[1])
      group = 2'd1;
    else if (group_any[2])
      group = 2'd2;
    else
      group = 2'd3;
    return {group, group_first[group]};
  endfunction

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      next_mask[b]  = free_mask[b] | ({SLOTS_PER_BANK{free_bank[b]}} & free_slot[b % 2]);
      next_valid[b] = (free_count[b] != 6'd0) || free_bank[b];
      first_free[b] = lowest_slot(next_mask[b]);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [HALF-1:0][KEY_W-1:0] key;
    logic [HALF-1:0][HALF-1:0]  beats;
    logic [HALF-1:0][HALF-1:0]  beats_q;
    logic [HALF-1:0]            valid;
    logic [HALF-1:0]            best;
    logic [HALF-1:0]            second;
    logic                       best_valid;
    logic                       second_valid;
    logic [BANK_W-1:0]          best_bank;
    logic [BANK_W-1:0]          second_bank;
    logic [SLOT_W-1:0]          best_slot;
    logic [SLOT_W-1:0]          second_slot;
    logic [NUM_BANKS-1:0]       best_onehot;
    logic [NUM_BANKS-1:0]       second_onehot;

    // Form the ranking keys
    always_comb begin
      for (int i = 0; i < HALF; i++) begin
        key[i]   = {!gather_busy[2 * i + p], free_count[2 * i + p]};
        valid[i] = next_valid[2 * i + p];
      end
    end

    // Compare every pair, lower index wins a tie
    always_comb begin
      beats = '0;
      for (int i = 0; i < HALF; i++) begin
        for (int j = i + 1; j < HALF; j++)
          beats[i][j] = key[i] >= key[j];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < HALF; i++) begin
        for (int j = i + 1; j < HALF; j++)
          beats_q[i][j] <= beats[i][j];
      end
    end

    // Find the first and second bank among those with a free page
    always_comb begin
      for (int i = 0; i < HALF; i++) begin
        best[i] = valid[i];
        for (int j = 0; j < HALF; j++) begin
          if (j > i)
            best[i] = best[i] && (beats_q[i][j] || !valid[j]);
          else if (j < i)
            best[i] = best[i] && (!beats_q[j][i] || !valid[j]);
        end
      end
      for (int i = 0; i < HALF; i++) begin
        second[i] = valid[i] && !best[i];
        for (int j = 0; j < HALF; j++) begin
          if (j > i)
            second[i] = second[i] && (beats_q[i][j] || !valid[j] || best[j]);
          else if (j < i)
            second[i] = second[i] && (!beats_q[j][i] || !valid[j] || best[j]);
        end
      end
    end

    // Encode the winners
    always_comb begin
      best_valid    = |best;
      second_valid  = |second;
      best_bank     = '0;
      second_bank   = '0;
      best_slot     = '0;
      second_slot   = '0;
      best_onehot   = '0;
      second_onehot = '0;
      for (int i = 0; i < HALF; i++) begin
        best_bank     = best_bank | ({BANK_W{best[i]}} & BANK_W'(2 * i + p));
        second_bank   = second_bank | ({BANK_W{second[i]}} & BANK_W'(2 * i + p));
        best_slot     = best_slot | ({SLOT_W{best[i]}} & first_free[2 * i + p]);
        second_slot   = second_slot | ({SLOT_W{second[i]}} & first_free[2 * i + p]);
        best_onehot[2 * i + p]   = best[i];
        second_onehot[2 * i + p] = second[i];
      end
    end

    // Register the candidates
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[p] <= '0;
      end else begin
        candidate_valid[p][0] <= best_valid;
        candidate_valid[p][1] <= second_valid;
      end
    end

    always_ff @(posedge clk) begin
      candidate_bank[p][0]   <= best_bank;
      candidate_bank[p][1]   <= second_bank;
      candidate_slot[p][0]   <= best_slot;
      candidate_slot[p][1]   <= second_slot;
      candidate_onehot[p][0] <= best_onehot;
      candidate_onehot[p][1] <= second_onehot;
    end
  end

endmodule
