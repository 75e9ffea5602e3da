r27: cycles a context is held at 8 contexts
===========================================

The specification's floor on the rate (Throughput and latency) is the cycles
that a context is held divided by ``CONTEXTS``. This run measures that hold
on the bench's workload run at 8 contexts, the low end of the range. Nothing
was synthesized or laid out, and the sign-off command was not run.

The bench was copied outside the repository at commit f64290d, with the
instance changed to ``ipe #(.CONTEXTS(8)) dut (.*);`` and this probe added
before ``endmodule``. It counts, for each context, the cycles from the edge
that allocates it to the edge at which its free flag is set again:

.. code-block:: systemverilog

   integer held_n = 0, cyc = 0;
   always @(posedge core_clk) cyc <= cyc + 1;
   for (genvar k = 0; k < 8; k++) begin : g_probe
     integer start = 0;
     always @(posedge core_clk) begin
       if (dut.u_context.alloc_valid && dut.u_context.alloc_ctx == k) start = cyc;
       if (!dut.u_context.ctx_free[k] && dut.u_context.g_context[k].phase_next == 0 && start > 0) begin
         held_n++;
         $display("HELD %0d %0d", cyc, cyc + 1 - start);
       end
     end
   end

The copy was run in the four-state simulator with the RTL of ``rtl/``, the
models of ``sim/`` and ``+test=workload +seed=s +period_ns=1.111`` for seeds
1 to 4. Each run ended with ``BENCH PASS``. The hold is averaged over the
last 1,300 lookups, which cover the measured stream of third-run hits.

==== ======================== =============== ============= ==============
Seed ``FIGURE``               Mean hold       Hold range    Mean hold / 8
     ``cycles_per_lookup``    (cycles)        (cycles)
==== ======================== =============== ============= ==============
1    14.19                    113.55          90 to 128     14.19
2    13.99                    112.15          90 to 128     14.02
3    14.24                    113.63          90 to 126     14.20
4    14.03                    112.20          90 to 125     14.03
==== ======================== =============== ============= ==============

At 8 contexts every context is reallocated in the cycle it is freed, so the
rate equals the mean hold divided by 8 to within the difference of the two
windows (0.04 cycles). The hold varies with the fence searches of the three
runs and with bank waits. The 118 cycles of uncontended latency also count
intake, hash and result, in which no context is held, so 118 / ``CONTEXTS``
overstates the floor: at 8 contexts it gives 14.75, above every rate
measured here.
