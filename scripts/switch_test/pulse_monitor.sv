// Clock mux output monitor

`timescale 1fs/1fs

module pulse_monitor #(
  parameter longint MIN_PHASE = 469960,
  parameter int SHOWN = 8
) (
  input logic clk,
  input logic clk_sys,
  input logic clk_lp,
  input logic clk_test,
  input logic enable
);

  localparam int SOURCE_NONE = -1;
  localparam int SOURCE_SYS = 0;
  localparam int SOURCE_LP = 1;
  localparam int SOURCE_TEST = 2;

  longint last_change = -1;
  longint rise_time = -1;
  longint sys_rise = -1;
  longint lp_rise = -1;
  longint test_rise = -1;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint cycles = 0;
  int phases = 0;
  int short_phases = 0;
  int unknown_levels = 0;
  int stray_edges = 0;
  int source = SOURCE_NONE;

  // Cycle of the first rising edge of each new source
  longint switch_cycle [$];
  longint switch_time [$];
  int switch_source [$];

  always @(posedge clk_sys) sys_rise = $time;
  always @(posedge clk_lp) lp_rise = $time;
  always @(posedge clk_test) test_rise = $time;

  function automatic string source_name(input int which);
    case (which)
      SOURCE_SYS: return "clk_sys";
      SOURCE_LP: return "clk_lp";
      SOURCE_TEST: return "clk_test";
      default: return "no source";
    endcase
  endfunction

  // Measure every phase
  // A rising edge is matched to its source at the falling edge that ends the phase, when the source
  // edges of that time step have all been recorded.
  always @(clk) begin
    if (enable) begin
      if ($isunknown(clk)) begin
        unknown_levels++;
        if (unknown_levels <= SHOWN)
          $display("INFO mux output unknown at %0d fs", $time);
        last_change = -1;
        rise_time = -1;
      end
      else begin
        if (last_change >= 0) begin
          longint width;
          width = $time - last_change;
          phases++;
          if (clk ? (shortest_low == 0 || width < shortest_low) : (shortest_high == 0 || width < shortest_high)) begin
            if (clk)
              shortest_low = width;
            else
              shortest_high = width;
          end
          if (width < MIN_PHASE) begin
            short_phases++;
            if (short_phases <= SHOWN)
              $display("INFO short %s phase of %0d fs at the mux output, ending at %0d fs", clk ? "low" : "high",
                       width, $time);
          end
        end
        last_change = $time;
        if (clk) begin
          cycles++;
          rise_time = $time;
        end
        else if (rise_time >= 0)
          attribute(rise_time);
      end
    end
  end

  task automatic attribute(input longint rise);
    int found;
    found = SOURCE_NONE;
    if (rise == sys_rise)
      found = SOURCE_SYS;
    else if (rise == lp_rise)
      found = SOURCE_LP;
    else if (rise == test_rise)
      found = SOURCE_TEST;
    if (found == SOURCE_NONE) begin
      stray_edges++;
      if (stray_edges <= SHOWN)
        $display("INFO mux output rose at %0d fs with no source edge", rise);
    end
    else if (found != source) begin
      if (source != SOURCE_NONE)
        $display("INFO mux output follows %s from core cycle %0d (%0.3f ns)", source_name(found), cycles,
                 real'(rise) / 1.0e6);
      source = found;
      switch_cycle.push_back(cycles);
      switch_time.push_back(rise);
      switch_source.push_back(found);
    end
  endtask

  // Judge the phases seen so far
  function automatic bit passed();
    return phases > 0 && short_phases == 0 && unknown_levels == 0 && stray_edges == 0;
  endfunction

  function automatic string report();
    return $sformatf("%0d phases, shortest high %0d fs, shortest low %0d fs, limit %0d fs, %0d short, %0d unknown, %s",
                     phases, shortest_high, shortest_low, MIN_PHASE, short_phases, unknown_levels,
                     $sformatf("%0d without a source edge", stray_edges));
  endfunction

endmodule
