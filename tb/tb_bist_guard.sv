// Flags a macro enable in the cycle before or after a BIST_EN change, and BIST pins that move
// outside a run
module tb_bist_guard #(
  parameter int PINS = 1
) (
  input logic            clock,
  input logic            bist_clock,
  input logic            bist_en,
  input logic            enables,
  input logic [PINS-1:0] bist_pins
);

  realtime last_edge = -1.0;
  logic [1:0] en_history = '0;
  logic [1:0] enable_history = '0;
  logic [PINS-1:0] pins_history [2];
  int edges = 0;

  // Either clock may be gated, so we sample on both and count one edge per time step. The
  // cycles around a change are the two whose edges see BIST_EN differ.
  always @(posedge clock or posedge bist_clock) begin
    if ($realtime != last_edge) begin
      last_edge = $realtime;
      en_history = {en_history[0], bist_en};
      enable_history = {enable_history[0], enables};
      pins_history = '{pins_history[1], bist_pins};
      if (edges < 2)
        edges++;
      if (edges == 2 && en_history[1] != en_history[0] && enable_history != 2'b00
          && tb_macro_pkg::reset_done && !tb_macro_pkg::abort_allowed)
        tb_macro_pkg::model_error($sformatf(
            "%m: enable high around a BIST_EN change (enables %b, BIST_EN %b)",
            enable_history, en_history));

      // The BIST enables, address and data hold still from the edge after BIST_EN falls to the
      // edge at which it rises again
      if (edges == 2 && en_history == 2'b00 && pins_history[0] !== pins_history[1]
          && tb_macro_pkg::reset_done && tb_macro_pkg::pin_check)
        tb_macro_pkg::model_error($sformatf("%m: BIST pins moved with BIST_EN low, from %h to %h",
                                            pins_history[0], pins_history[1]));
    end
  end

endmodule
