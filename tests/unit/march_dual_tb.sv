// Two-port March sequencer with a 1024x32 two-port memory and its comparator, clean and with planted faults
`timescale 1ns / 1ps

module march_dual_tb;

  localparam int ADDR_WIDTH = 10;
  localparam int DATA_WIDTH = 32;
  localparam int WORDS = 2 ** ADDR_WIDTH;

  // One run: 2 x (N/2 + 4 (N + 1) + N/2) operations, one cycle to raise BIST_EN and three to end
  localparam int RUN_CYCLES = 2 * (5 * WORDS + 4) + 3;

  // The whole MBIST run of the block must end within 12,000 cycles, of which the run control takes 20
  // around the controllers' own run (10,263 against 10,243 in release 2.1).
  localparam int RUN_LIMIT = 12000 - 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic busy;
  logic done;
  logic bist_en;
  logic [1:0] bist_men;
  logic [1:0] bist_wen;
  logic [1:0] bist_ren;
  logic [1:0][ADDR_WIDTH-1:0] bist_addr;
  logic [1:0][DATA_WIDTH-1:0] bist_din;
  logic clear;
  logic [1:0] compare;
  logic [DATA_WIDTH-1:0] expected;
  logic fail;

  iqc_march_dual #(
    .ADDR_WIDTH(ADDR_WIDTH),
    .DATA_WIDTH(DATA_WIDTH)
  ) u_march (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (busy),
    .done     (done),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .clear    (clear),
    .compare  (compare),
    .expected (expected)
  );

  // Memory with planted faults
  // Read data leave the memory on the edge that samples the read and are captured on the next, as at
  // the macro and its capture flops. Reads return the contents before the writes of the same edge, so a
  // write's coupling reaches a word read in that cycle only after the read.
  typedef enum {
    NO_FAULT,
    READ_STUCK,
    ADDRESS_STUCK,
    COUPLING,
    STATE_COUPLING
  } fault_kind_t;

  typedef enum {
    FORCE_0,
    FORCE_1,
    INVERT
  } effect_t;

  localparam int ANY_PORT = 2;

  typedef struct {
    string       name;
    fault_kind_t kind;
    int          port;
    int          bit_index;
    logic        value;
    int          aggressor;
    int          victim;
    effect_t     effect;
    logic        caught;
  } fault_t;

  fault_t fault;

  logic [DATA_WIDTH-1:0] memory [WORDS];
  logic [1:0][DATA_WIDTH-1:0] read_data;
  logic [1:0][DATA_WIDTH-1:0] capture;

  function automatic int port_address(input int port, input logic [ADDR_WIDTH-1:0] address);
    logic [ADDR_WIDTH-1:0] faulty;
    faulty = address;
    if (fault.kind == ADDRESS_STUCK && fault.port == port) begin
      faulty[fault.bit_index] = fault.value;
    end
    return int'(faulty);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] port_read(input int port, input int word);
    logic [DATA_WIDTH-1:0] data;
    data = memory[word];
    if (fault.kind == READ_STUCK && fault.port == port) begin
      data[fault.bit_index] = fault.value;
    end
    return data;
  endfunction

  // A coupling fault acts when the aggressor bit makes the transition to the fault's value on a write
  // through the fault's port.
  function automatic void disturb(input int port, input int word, input logic [DATA_WIDTH-1:0] previous);
    logic aggressor_old;
    logic aggressor_new;
    aggressor_old = previous[fault.bit_index];
    aggressor_new = memory[word][fault.bit_index];
    if (fault.kind != COUPLING || word != fault.aggressor) return;
    if (fault.port != ANY_PORT && fault.port != port) return;
    if (aggressor_old !== !fault.value || aggressor_new !== fault.value) return;
    case (fault.effect)
      FORCE_0: memory[fault.victim][fault.bit_index] = 1'b0;
      FORCE_1: memory[fault.victim][fault.bit_index] = 1'b1;
      default: memory[fault.victim][fault.bit_index] = !memory[fault.victim][fault.bit_index];
    endcase
  endfunction

  // A state coupling fault holds the victim bit at its forced value while the aggressor bit holds the
  // fault's value.
  function automatic void hold_state();
    if (fault.kind != STATE_COUPLING) return;
    if (memory[fault.aggressor][fault.bit_index] !== fault.value) return;
    memory[fault.victim][fault.bit_index] = fault.effect == FORCE_1;
  endfunction

  always @(posedge clk) begin
    int word [2];
    logic [DATA_WIDTH-1:0] previous;
    for (int p = 0; p < 2; p++) begin
      word[p] = port_address(p, bist_addr[p]);
      if (bist_en && bist_men[p] && bist_ren[p]) begin
        read_data[p] <= port_read(p, word[p]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (bist_en && bist_men[p] && bist_wen[p]) begin
        previous = memory[word[p]];
        memory[word[p]] = bist_din[p];
        disturb(p, word[p], previous);
      end
    end
    hold_state();
    capture <= read_data;
  end

  iqc_march_check #(
    .DATA_WIDTH(DATA_WIDTH),
    .PORTS     (2)
  ) u_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .compare (compare),
    .expected(expected),
    .data    (capture),
    .fail    (fail)
  );

  always #4.34 clk = ~clk;

  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Pin checks, on the values that the memory samples
  int reads [2][WORDS];
  int writes [2][WORDS];
  int strobes [2];
  int idle_edges;
  logic enable_before = 1'b0;
  logic active_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (!bist_en && bist_men != '0) begin
        error($sformatf("enables %b with BIST_EN low", bist_men));
      end
      if (bist_en !== enable_before && (bist_men != '0 || active_before)) begin
        error("BIST_EN changes next to an access");
      end
      if (bist_en && bist_men == '0) begin
        idle_edges++;
      end
      if (bist_men == 2'b11 && bist_addr[0] == bist_addr[1]) begin
        error($sformatf("both ports on word %0d", bist_addr[0]));
      end
      for (int p = 0; p < 2; p++) begin
        if (bist_men[p] && bist_wen[p] == bist_ren[p]) begin
          error($sformatf("port %0d enabled with write %b and read %b", p, bist_wen[p], bist_ren[p]));
        end
        if (bist_men[p] && bist_ren[p]) begin
          reads[p][bist_addr[p]]++;
        end
        if (bist_men[p] && bist_wen[p]) begin
          writes[p][bist_addr[p]]++;
        end
        if (compare[p]) begin
          strobes[p]++;
        end
      end
      enable_before = bist_en;
      active_before = bist_men != '0;
    end
  end

  // One run from start to done, with the fail flag as it stands at done
  int cycles;

  task automatic run(output logic failed);
    realtime started;
    foreach (reads[p, w]) begin
      reads[p][w] = 0;
      writes[p][w] = 0;
    end
    strobes = '{0, 0};
    idle_edges = 0;
    for (int w = 0; w < WORDS; w++) begin
      memory[w] = $urandom;
    end

    @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    started = $realtime;
    do begin
      @(posedge clk);
      #0.1;
    end while (!done && ($realtime - started) < 2.0 * RUN_LIMIT * 8.68);
    cycles = int'(($realtime - 0.1 - started) / 8.68);
    if (!done) begin
      error($sformatf("no done within %0d cycles", 2 * RUN_LIMIT));
    end
    if (busy !== 1'b1) begin
      error("busy low at done");
    end
    if ($isunknown(fail)) begin
      error("fail unknown at done");
    end
    if (bist_en || bist_men != '0) begin
      error("BIST pins active at done");
    end
    failed = fail;

    @(negedge clk);
    start = 1'b0;
    @(posedge clk);
    #0.1;
    if (done || busy) begin
      error("done or busy still high after start fell");
    end
  endtask

  // Fault list
  // The March misses an idempotent coupling that one port's write causes in the word that the other
  // port reads in the same cycle, where the fault forces the victim to the aggressor's new value: the
  // victim is read before the write and written itself a cycle later. It can happen only in the pass
  // in which that port writes, so words 100 and 612 (consecutive in the first pass's order, in which
  // port B writes) and words 100 and 356 (consecutive in the second pass's, in which port A writes) are
  // expected to escape for a port's own write. The same pairs are caught as faults of the cells.
  fault_t faults [$];
  string port_name [3] = '{"port A", "port B", "any port"};
  localparam int EDGE_PAIRS [4][2] = '{'{0, 1}, '{1023, 1022}, '{511, 512}, '{512, 511}};
  effect_t effects [3] = '{FORCE_0, FORCE_1, INVERT};

  function automatic fault_t make(input string name, input fault_kind_t kind, input int port, input int bit_index,
                                  input logic value, input int aggressor = 0, input int victim = 0,
                                  input effect_t effect = INVERT, input logic caught = 1'b1);
    fault_t f;
    f.name = name;
    f.kind = kind;
    f.port = port;
    f.bit_index = bit_index;
    f.value = value;
    f.aggressor = aggressor;
    f.victim = victim;
    f.effect = effect;
    f.caught = caught;
    return f;
  endfunction

  function automatic string coupling_name(input int port, input int aggressor, input int victim, input logic rising,
                                          input effect_t effect);
    string through;
    string change;
    string action;
    change = rising ? "raising" : "lowering";
    through = port == ANY_PORT ? "any port" : (port == 0 ? "port A" : "port B");
    action = effect == INVERT ? "inverts" : (effect == FORCE_1 ? "forces 1 into" : "forces 0 into");
    return $sformatf("%s write %s word %0d %s word %0d", through, change, aggressor, action, victim);
  endfunction

  initial begin
    fault_t f;
    logic failed;
    int missed;

    faults.push_back(make("none", NO_FAULT, 0, 0, 1'b0, 0, 0, INVERT, 1'b0));
    for (int p = 0; p < 2; p++) begin
      faults.push_back(make({port_name[p], " read bit 5 stuck at 0"}, READ_STUCK, p, 5, 1'b0));
      faults.push_back(make({port_name[p], " read bit 26 stuck at 1"}, READ_STUCK, p, 26, 1'b1));
      faults.push_back(make({port_name[p], " address bit 0 stuck at 0"}, ADDRESS_STUCK, p, 0, 1'b0));
      faults.push_back(make({port_name[p], " address bit 5 stuck at 1"}, ADDRESS_STUCK, p, 5, 1'b1));
      faults.push_back(make({port_name[p], " address bit 9 stuck at 1"}, ADDRESS_STUCK, p, 9, 1'b1));
    end
    for (int p = 0; p <= ANY_PORT; p++) begin
      for (int offset = -1; offset <= 1; offset += 2) begin
        for (int rising = 0; rising < 2; rising++) begin
          foreach (effects[e]) begin
            faults.push_back(make(coupling_name(p, 300, 300 + offset, rising[0], effects[e]), COUPLING, p, 7, rising[0],
                                  300, 300 + offset, effects[e]));
          end
        end
      end
    end
    // The forcing couplings at the ends of the array and across its halves
    for (int p = 0; p <= ANY_PORT; p++) begin
      foreach (EDGE_PAIRS[i]) begin
        faults.push_back(make(coupling_name(p, EDGE_PAIRS[i][0], EDGE_PAIRS[i][1], 1, FORCE_1), COUPLING, p, 30, 1'b1,
                              EDGE_PAIRS[i][0], EDGE_PAIRS[i][1], FORCE_1));
        faults.push_back(make(coupling_name(p, EDGE_PAIRS[i][0], EDGE_PAIRS[i][1], 0, FORCE_0), COUPLING, p, 30, 1'b0,
                              EDGE_PAIRS[i][0], EDGE_PAIRS[i][1], FORCE_0));
      end
    end
    for (int offset = -1; offset <= 1; offset += 2) begin
      for (int state = 0; state < 2; state++) begin
        for (int forced = 0; forced < 2; forced++) begin
          faults.push_back(make($sformatf("word %0d bit 12 held at %0d while word %0d bit 12 is %0d", 300 + offset, forced, 300,
                                          state), STATE_COUPLING, ANY_PORT, 12, state[0], 300, 300 + offset,
                                forced[0] ? FORCE_1 : FORCE_0));
        end
      end
    end
    faults.push_back(make(coupling_name(1, 100, 612, 1, FORCE_1), COUPLING, 1, 3, 1'b1, 100, 612, FORCE_1, 1'b0));
    faults.push_back(make(coupling_name(1, 612, 100, 0, FORCE_0), COUPLING, 1, 3, 1'b0, 612, 100, FORCE_0, 1'b0));
    faults.push_back(make(coupling_name(0, 100, 356, 1, FORCE_1), COUPLING, 0, 3, 1'b1, 100, 356, FORCE_1, 1'b0));
    faults.push_back(make(coupling_name(0, 356, 100, 0, FORCE_0), COUPLING, 0, 3, 1'b0, 356, 100, FORCE_0, 1'b0));
    faults.push_back(make(coupling_name(ANY_PORT, 100, 612, 1, FORCE_1), COUPLING, ANY_PORT, 3, 1'b1, 100, 612, FORCE_1));
    faults.push_back(make(coupling_name(ANY_PORT, 100, 356, 1, FORCE_1), COUPLING, ANY_PORT, 3, 1'b1, 100, 356, FORCE_1));

    fault = faults[0];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Clean memory: cycles, pins and coverage
    run(failed);
    $display("start to done: %0d cycles", cycles);
    if (cycles != RUN_CYCLES) begin
      error($sformatf("run of %0d cycles, %0d expected", cycles, RUN_CYCLES));
    end
    if (cycles > RUN_LIMIT) begin
      error($sformatf("run of %0d cycles, above the limit of %0d", cycles, RUN_LIMIT));
    end
    if (failed) begin
      error("fail set on a clean memory");
    end
    if (idle_edges != 2) begin
      error($sformatf("%0d edges with BIST_EN high and no access, 2 expected", idle_edges));
    end
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (reads[p][w] != 5 || writes[p][w] != 5) begin
          error($sformatf("%s read word %0d %0d times and wrote it %0d times, 5 and 5 expected", port_name[p], w,
                          reads[p][w], writes[p][w]));
          break;
        end
      end
      if (strobes[p] != 5 * WORDS) begin
        error($sformatf("%s compared %0d words, %0d expected", port_name[p], strobes[p], 5 * WORDS));
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      if (memory[w] !== '0) begin
        error($sformatf("word %0d holds %h after the run", w, memory[w]));
        break;
      end
    end

    // Planted faults
    missed = 0;
    for (int i = 1; i < faults.size(); i++) begin
      fault = faults[i];
      run(failed);
      if (failed && fault.caught) begin
        $display("caught: %s", fault.name);
      end else if (!failed && !fault.caught) begin
        $display("escapes, as listed: %s", fault.name);
        missed++;
      end else if (failed) begin
        error($sformatf("caught, listed as an escape: %s", fault.name));
      end else begin
        error($sformatf("not caught: %s", fault.name));
      end
    end
    $display("%0d faults planted, %0d caught, %0d listed escapes", faults.size() - 1, faults.size() - 1 - missed, missed);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
