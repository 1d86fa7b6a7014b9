// =============================================================================
// sram_lockstep_tb.sv
// Project SRAM model in lockstep with the PDK model
// =============================================================================

`timescale 1ns / 1ps

module sram_lockstep_tb;

  localparam real PERIOD       = 10.0;
  localparam real BIST_PERIOD  = 15.0;
  localparam real BIST_OFFSET  = 1.25;
  localparam real FRAME        = 30.0;
  localparam real SWITCH_TIME  = 3.0;
  localparam int  WORDS        = 256;
  localparam int  REPORT_LIMIT = 10;

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } port_access;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================

  logic       clock       = 1'b0;
  logic       bist_clock  = 1'b0;
  logic       bist_enable = 1'b0;
  logic       delay       = 1'b0;
  port_access functional;
  port_access bist;
  wire [63:0] project_dout;
  wire [63:0] kit_dout;

  always #(PERIOD / 2) clock = ~clock;

  // The BIST clock is offset by 1.25 ns, so no edge of one clock meets an edge
  // of the other. Every edge of the selected clock then finds its port's
  // inputs settled, even while A_BIST_EN is unknown and mixes both clocks.
  initial begin
    #(BIST_OFFSET);
    forever #(BIST_PERIOD / 2) bist_clock = ~bist_clock;
  end

  // ===========================================================================
  // Models
  // ===========================================================================

  bte_sram_model u_project (
    .A_CLK       (clock),
    .A_MEN       (functional.men),
    .A_WEN       (functional.wen),
    .A_REN       (functional.ren),
    .A_ADDR      (functional.addr),
    .A_DIN       (functional.din),
    .A_DLY       (delay),
    .A_DOUT      (project_dout),
    .A_BM        (functional.bm),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist.men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  (bist.din),
    .A_BIST_BM   (bist.bm)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (
    .A_CLK       (clock),
    .A_MEN       (functional.men),
    .A_WEN       (functional.wen),
    .A_REN       (functional.ren),
    .A_ADDR      (functional.addr),
    .A_DIN       (functional.din),
    .A_DLY       (delay),
    .A_DOUT      (kit_dout),
    .A_BM        (functional.bm),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist.men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  (bist.din),
    .A_BIST_BM   (bist.bm)
  );

  // ===========================================================================
  // Random stimulus
  // ===========================================================================

  bit [63:0] state;

  function automatic bit [63:0] random_word();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic logic [63:0] random_mask();
    case (below(10))
      0, 1:    return '0;
      2, 3:    return '1;
      4, 5, 6: return 64'd1 << below(64);
      default: return random_word();
    endcase
  endfunction

  // About one bit in eight unknown, and at least one
  function automatic logic [63:0] with_unknown(input logic [63:0] value, input int width);
    bit [63:0] holes;
    holes = random_word() & random_word() & random_word();
    holes[below(width)] = 1'b1;
    for (int i = 0; i < width; i++)
      if (holes[i])
        value[i] = 1'bx;
    return value;
  endfunction

  function automatic logic three_state();
    case (below(3))
      0:       return 1'b0;
      1:       return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  function automatic port_access next_access();
    port_access next;
    int         kind;
    kind      = below(1000);
    next.men  = 1'b1;
    next.wen  = 1'b0;
    next.ren  = 1'b0;
    next.addr = random_word();
    next.din  = random_word();
    next.bm   = random_mask();

    // Defined accesses
    if (kind < 300) begin
      next.ren = 1'b1;
    end else if (kind < 550) begin
      next.wen = 1'b1;
    end else if (kind < 700) begin
      next.wen = 1'b1;
      next.ren = 1'b1;
    end else if (kind < 800) begin
      next.men = 1'b0;
      next.wen = below(4) != 0;
      next.ren = below(4) != 0;
    end else if (kind < 840) begin
      next.men = 1'b1;

    // One unknown pin or bus
    end else if (kind < 870) begin
      next.wen = 1'bx;
      next.ren = below(2);
    end else if (kind < 890) begin
      next.men = 1'bx;
      next.wen = below(2);
      next.ren = below(2);
    end else if (kind < 910) begin
      next.wen = below(2);
      next.ren = 1'bx;
    end else if (kind < 940) begin
      next.wen  = below(2);
      next.ren  = ~next.wen | below(2);
      next.addr = with_unknown(next.addr, 8);
    end else if (kind < 955) begin
      next.wen = 1'b1;
      next.ren = below(2);
      next.din = with_unknown(next.din, 64);
    end else if (kind < 970) begin
      next.wen = 1'b1;
      next.ren = below(2);
      next.bm  = with_unknown(next.bm, 64);

    // Any mix of unknown controls
    end else begin
      next.men = three_state();
      next.wen = three_state();
      next.ren = three_state();
      if (below(4) == 0)
        next.addr = with_unknown(next.addr, 8);
    end
    return next;
  endfunction

  always @(negedge clock) begin
    functional = next_access();
    delay      = three_state();
  end

  always @(negedge bist_clock)
    bist = next_access();

  // The port select changes only while both clocks are low. A change while
  // the newly selected clock is high gives both models a rising edge on
  // their internal clock, and so an access that no clock pin asked for.
  initial begin
    int kind;
    int frames;
    #(SWITCH_TIME);
    forever begin
      kind = below(100);
      if (kind < 70) begin
        bist_enable = 1'b0;
        frames      = 1 + below(32);
      end else if (kind < 97) begin
        bist_enable = 1'b1;
        frames      = 1 + below(16);
      end else begin
        bist_enable = 1'bx;
        frames      = 1;
      end
      #(FRAME * frames);
    end
  end

  // ===========================================================================
  // Coverage
  // ===========================================================================

  int         functional_cycles;
  int         bist_cycles;
  int         mixed_edges;
  int         selects [3];
  int         writes [2];
  int         reads [2];
  int         write_through;
  int         disabled;
  bit         written [WORDS];
  bit         read_from [WORDS];
  int         zero_masks;
  int         full_masks;
  int         random_masks;
  bit         single_bits [64];
  int         unknown_enable;
  int         unknown_write;
  int         unknown_read;
  int         unknown_address;
  int         unknown_data;
  int         unknown_mask;
  port_access read_access;
  string      read_port  = "no";
  real        read_time;

  task automatic record(input port_access access, input int port);
    if (access.men === 1'b1 && access.ren === 1'b1) begin
      read_access = access;
      read_port   = port ? "BIST" : "functional";
      read_time   = $realtime;
    end
    if (access.men === 1'b0 && (access.wen === 1'b1 || access.ren === 1'b1))
      disabled++;
    if (access.men === 1'bx)
      unknown_enable++;
    if (access.men !== 1'b1)
      return;
    if (access.wen === 1'bx)
      unknown_write++;
    if (access.ren === 1'bx)
      unknown_read++;
    if ($isunknown(access.addr) && (access.wen === 1'b1 || access.ren === 1'b1))
      unknown_address++;

    if (access.wen === 1'b1) begin
      writes[port]++;
      if (!$isunknown(access.addr))
        written[access.addr] = 1'b1;
      if (access.ren === 1'b1)
        write_through++;
      if ($isunknown(access.din))
        unknown_data++;
      if ($isunknown(access.bm))
        unknown_mask++;
      else if (access.bm == '0)
        zero_masks++;
      else if (access.bm == '1)
        full_masks++;
      else if ($onehot(access.bm))
        for (int i = 0; i < 64; i++)
          single_bits[i] |= access.bm[i];
      else
        random_masks++;
    end else if (access.ren === 1'b1) begin
      reads[port]++;
      if (!$isunknown(access.addr))
        read_from[access.addr] = 1'b1;
    end
  endtask

  always @(posedge clock) begin
    functional_cycles++;
    if (bist_enable === 1'b0)
      record(functional, 0);
    else if (bist_enable === 1'bx)
      mixed_edges++;
  end

  always @(posedge bist_clock) begin
    if (bist_enable === 1'b1) begin
      bist_cycles++;
      record(bist, 1);
    end else if (bist_enable === 1'bx) begin
      mixed_edges++;
    end
  end

  always @(bist_enable)
    selects[bist_enable === 1'bx ? 2 : int'(bist_enable)]++;

  function automatic int count(input bit flags []);
    int total = 0;
    foreach (flags[i])
      total += flags[i];
    return total;
  endfunction

  // ===========================================================================
  // Compare
  // ===========================================================================

  int          mismatches;
  int          reported;
  int          compares;
  int          known_compares;
  logic [63:0] reported_project;
  logic [63:0] reported_kit;

  // Sampled 1 ns after every edge of either clock, before the next edge. A
  // difference is reported when it first appears, not at every sample
  // while both outputs hold.
  always @(clock or bist_clock) begin
    #1;
    compares++;
    if (!$isunknown(kit_dout))
      known_compares++;
    if (project_dout !== kit_dout) begin
      mismatches++;
      if (reported < REPORT_LIMIT
          && (project_dout !== reported_project || kit_dout !== reported_kit)) begin
        reported++;
        reported_project = project_dout;
        reported_kit     = kit_dout;
        $display("mismatch at %0.2f ns, functional cycle %0d, BIST cycle %0d, A_BIST_EN %b",
                 $realtime, functional_cycles, bist_cycles, bist_enable);
        $display("    A_DOUT project %h", project_dout);
        $display("    A_DOUT kit     %h", kit_dout);
        $display("    last read %s port at %0.2f ns: MEN %b WEN %b REN %b ADDR %h BM %h DIN %h",
                 read_port, read_time, read_access.men, read_access.wen, read_access.ren,
                 read_access.addr, read_access.bm, read_access.din);
      end
    end
  end

  // ===========================================================================
  // Run and verdict
  // ===========================================================================

  int seed;
  int cycles;
  int holes;

  task automatic require(input bit met, input string what);
    if (!met) begin
      $display("coverage hole: %s", what);
      holes++;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 40000;
    state      = 64'h9E37_79B9_7F4A_7C15 * 64'(seed) + 64'd1;
    functional = next_access();
    bist       = next_access();
    $display("seed %0d, %0d functional cycles", seed, cycles);

    // A stalled clock must not hang the run
    fork
      begin
        repeat (cycles) @(posedge clock);
        #(PERIOD);
      end
      begin
        #(PERIOD * (cycles + 10));
        $display("SRAM LOCKSTEP FAIL: watchdog at %0.2f ns after %0d functional cycles",
                 $realtime, functional_cycles);
        $fatal(1, "watchdog");
      end
    join_any
    disable fork;

    $display("coverage  functional cycles %0d, BIST cycles %0d, edges with unknown A_BIST_EN %0d",
             functional_cycles, bist_cycles, mixed_edges);
    $display("coverage  A_BIST_EN changed to 0 %0d times, to 1 %0d times, to x %0d times",
             selects[0], selects[1], selects[2]);
    $display("coverage  writes %0d functional, %0d BIST; reads %0d functional, %0d BIST; write-through %0d",
             writes[0], writes[1], reads[0], reads[1], write_through);
    $display("coverage  addresses written %0d of %0d, read %0d of %0d",
             count(written), WORDS, count(read_from), WORDS);
    $display("coverage  masks all zero %0d, all one %0d, random %0d, single bit %0d of 64 positions, unknown %0d",
             zero_masks, full_masks, random_masks, count(single_bits), unknown_mask);
    $display("coverage  disabled with A_WEN or A_REN high %0d", disabled);
    $display("coverage  unknown A_MEN %0d, A_WEN %0d, A_REN %0d, A_ADDR %0d, A_DIN %0d",
             unknown_enable, unknown_write, unknown_read, unknown_address, unknown_data);
    $display("coverage  compares %0d, %0d of them with known data",
             compares, known_compares);

    require(count(written) == WORDS, "an address never written");
    require(count(read_from) == WORDS, "an address never read");
    require(count(single_bits) == 64, "a single-bit mask never written");
    require(zero_masks > 0 && full_masks > 0 && random_masks > 0, "a mask class never written");
    require(writes[1] > 0 && reads[1] > 0, "no BIST write or read");
    require(write_through > 0 && disabled > 0, "no write-through or disabled access");
    require(unknown_enable > 0 && unknown_write > 0 && unknown_read > 0, "an unknown control never seen");
    require(unknown_address > 0 && unknown_data > 0 && unknown_mask > 0, "an unknown bus never seen");
    require(mixed_edges > 0, "no clock edge with unknown A_BIST_EN");
    require(known_compares > compares / 2, "most compares on unknown data");

    if (mismatches > 0 || holes > 0) begin
      $display("SRAM LOCKSTEP FAIL: %0d mismatches%s", mismatches,
               holes > 0 ? $sformatf(", %0d coverage holes", holes) : "");
      $fatal(1, "lockstep failed");
    end
    $display("SRAM LOCKSTEP PASS");
    $finish;
  end

endmodule
