// Locked testbench with a trace of every block and partition port, one line a core cycle
`timescale 1ns / 1ps

`define BLOCK_FORMAT "%0d %b %b %b %h %b %b %h %b %b %b %h %b %h %b %b %h %h"
`define PARTITION_FORMAT " | %b %h %b %h %h %b %b %h %b %b %h %h"
`define PARTITION_PORTS(name) \
    bench.dut.name.core_rst_n, bench.dut.name.quad_id, bench.dut.name.bc_valid, bench.dut.name.bc_kind, \
    bench.dut.name.bc_data, bench.dut.name.pk_valid, bench.dut.name.pk_ready, bench.dut.name.pk_data, \
    bench.dut.name.test_mode, bench.dut.name.scan_en, bench.dut.name.scan_in, bench.dut.name.scan_out

module port_trace_tb;

  import tf_pkg::*;

  track_finder_tb bench ();

  // Trace files
  string  trace_name = "ports.trace";
  integer trace;
  integer cfg_trace;

  string partition_ports [12] = '{"core_rst_n", "quad_id", "bc_valid", "bc_kind", "bc_data", "pk_valid", "pk_ready",
                                  "pk_data", "test_mode", "scan_en", "scan_in", "scan_out"};

  initial begin
    string header;
    void'($value$plusargs("trace=%s", trace_name));
    trace = $fopen(trace_name, "w");
    cfg_trace = $fopen({trace_name, ".cfg"}, "w");
    if (trace == 0 || cfg_trace == 0) begin
      $display("port_trace: FAIL, cannot write %s", trace_name);
      $finish;
    end
    header = {"# cycle core_rst_n seg_valid seg_ready seg_data trk_valid trk_ready trk_data ring_clk ring_rst_n",
              " ring_in_valid ring_in_data ring_out_valid ring_out_data test_mode scan_en scan_in scan_out"};
    for (int q = 0; q < 4; q++) begin
      header = {header, " |"};
      foreach (partition_ports[p]) begin
        header = {header, $sformatf(" u_quad%0d.%s", q, partition_ports[p])};
      end
    end
    $fdisplay(trace, "%s", header);
  end

  // Ring reset one core cycle after a chosen copy
  // The copy signal is high in the cycle before the edge that takes the copy. The reset falls 1 ns
  // after the following edge and is released a quarter period after a ring edge, as the bench's are.
  int reset_copy = 0;
  longint unsigned reset_cycle = 0;

  initial void'($value$plusargs("reset_copy=%d", reset_copy));

  task automatic inject_ring_reset();
    repeat (2) @(posedge bench.core_clk);
    #1;
    bench.ring_rst_n = 1'b0;
    repeat (4) @(posedge bench.ring_clk);
    #(bench.ring_half / 2);
    bench.ring_rst_n = 1'b1;
  endtask

  // The bench does not know of the injected reset, so its checks fail from then on, and it would end
  // the run at its fifth failure. Its count is taken over at every falling edge to keep it going.
  int bench_failures = 0;

  task automatic take_failures();
    forever begin
      @(negedge bench.core_clk);
      bench_failures += bench.fails;
      bench.fails = 0;
    end
  endtask

  // Core set held while an event is in flight or the input is open
  // The set may change only across an edge with the pipeline closed on both sides of it. An edge is
  // judged only in functional operation with the pipeline's state known on both sides, so cycles in
  // core reset, in scan shift and before the first reset are left out.
  longint unsigned cycle = 0;
  cfg_t cfg_before;
  logic busy;
  logic busy_before = 1'b0;
  logic judged;
  logic judged_before = 1'b0;
  int   copies = 0;
  int   applies = 0;
  int   cfg_changes = 0;
  int   busy_changes = 0;

  // The bench drives its inputs at the falling edge, so the trace line is written at the end of that
  // time step, once every input and output has settled.
  always @(negedge bench.core_clk) begin
    cycle++;
    $fstrobe(trace, `BLOCK_FORMAT, cycle,
             bench.dut.core_rst_n, bench.dut.seg_valid, bench.dut.seg_ready, bench.dut.seg_data,
             bench.dut.trk_valid, bench.dut.trk_ready, bench.dut.trk_data, bench.dut.ring_clk,
             bench.dut.ring_rst_n, bench.dut.ring_in_valid, bench.dut.ring_in_data,
             bench.dut.ring_out_valid, bench.dut.ring_out_data, bench.dut.test_mode, bench.dut.scan_en,
             bench.dut.scan_in, bench.dut.scan_out,
             `PARTITION_FORMAT, `PARTITION_PORTS(u_quad0), `PARTITION_FORMAT, `PARTITION_PORTS(u_quad1),
             `PARTITION_FORMAT, `PARTITION_PORTS(u_quad2), `PARTITION_FORMAT, `PARTITION_PORTS(u_quad3));
    $fstrobe(cfg_trace, "%0d %h", cycle, bench.dut.cfg);

    busy = bench.dut.u_event_ctl.in_flight != 4'd0 || bench.dut.u_event_ctl.in_event
        || bench.dut.u_event_ctl.seg_ready || bench.dut.u_event_ctl.config_busy;
    judged = bench.dut.core_rst_n_sync === 1'b1 && bench.dut.scan_en === 1'b0 && !$isunknown(busy);
    if (judged && judged_before && bench.dut.cfg !== cfg_before) begin
      cfg_changes++;
      if (busy || busy_before) begin
        busy_changes++;
        if (busy_changes <= 10) begin
          $display("port_trace: cfg changed at core cycle %0d while busy (in_flight %0d, in_event %b, seg_ready %b, config_busy %b)",
                   cycle, bench.dut.u_event_ctl.in_flight, bench.dut.u_event_ctl.in_event,
                   bench.dut.u_event_ctl.seg_ready, bench.dut.u_event_ctl.config_busy);
        end
      end
    end
    if (bench.dut.cfg_applied === 1'b1) begin
      applies++;
    end
    if (bench.dut.u_cfg_xfer.copy === 1'b1) begin
      copies++;
      if (copies == reset_copy) begin
        reset_cycle = cycle + 2;
        fork
          inject_ring_reset();
          take_failures();
        join_none
      end
    end
    cfg_before = bench.dut.cfg;
    busy_before = busy;
    judged_before = judged;
  end

  final begin
    if (reset_copy > 0 && reset_cycle == 0) begin
      $display("port_trace: FAIL, copy %0d never came, so no ring reset was injected", reset_copy);
    end else if (reset_copy > 0) begin
      $display("port_trace: ring reset after copy %0d, in core cycle %0d, %0d bench failures after it", reset_copy,
               reset_cycle, bench_failures + bench.fails);
    end
    $display("port_trace: %0d core cycles, %0d copies, %0d applies, cfg changed %0d times, %0d of them while busy",
             cycle, copies, applies, cfg_changes, busy_changes);
    $fclose(trace);
    $fclose(cfg_trace);
  end

endmodule
