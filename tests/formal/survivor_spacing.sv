// invariant of ctr_in for the survivor-23 proofs: accepted samples of one channel are NUM_CH cycles or more apart,
// stated with the slot counter so that it is inductive; the harness connects ctr_in's registers by name
module survivor_spacing #(
  parameter int NUM_CH = 6
) (
  input  logic                     aligned,
  input  logic                     blanking,
  input  logic [NUM_CH-1:0]        slot,
  input  logic [NUM_CH-1:0]        s0_select,
  input  logic [7:1]               stage_valid,
  input  logic [7:1][NUM_CH-1:0]   stage_select
);

  function automatic logic one_or_none(input logic [NUM_CH-1:0] value);
    return (value & (value - NUM_CH'(1))) == '0;
  endfunction

  function automatic logic rotated_back(input logic [NUM_CH-1:0] value, input logic [NUM_CH-1:0] by_slot,
                                        input int steps);
    logic [NUM_CH-1:0] result;
    result = by_slot;
    for (int k = 0; k < steps; k++) begin
      result = {result[0], result[NUM_CH-1:1]};
    end
    return value == result;
  endfunction

  always_comb begin
    assert (one_or_none(slot));
    assert (one_or_none(s0_select));
    assert (!aligned || slot != '0);
    assert (!blanking || (!aligned && slot != '0 && !slot[0]));
    for (int k = 1; k <= 7; k++) begin
      assert (one_or_none(stage_select[k]));
      assert (!stage_valid[k] || stage_select[k] != '0);
    end

    // a sample accepted k cycles ago took the slot of then; after a tag error nothing is accepted until the
    // blanked cycles have passed
    for (int k = 1; k < NUM_CH; k++) begin
      assert (!(aligned && stage_valid[k]) || rotated_back(stage_select[k], slot, k));
      assert (!(blanking && stage_valid[k]) || (slot & ((NUM_CH'(1) << k) - NUM_CH'(1))) != '0);
      assert (aligned || blanking || !stage_valid[k]);
    end

    for (int i = 1; i <= 7; i++) begin
      for (int j = i + 1; j <= 7; j++) begin
        if (j - i < NUM_CH) begin
          assert (!(stage_valid[i] && stage_valid[j]) || (stage_select[i] & stage_select[j]) == '0);
        end
      end
    end
  end

endmodule
