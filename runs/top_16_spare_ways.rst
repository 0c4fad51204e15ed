top_16_spare_ways
=================

As ``top_15_detour_buffers``, from the same I/O placement, with the two fixes that run called for: the
crossing-buffer hook follows a chain of single-load buffers from a quadrant output and moves them beside the
pin, and the spare flops' clock chains follow the shortest way round the macros on a 4 um grid, with a BUFx12f
every 60 um laid from the spare's clock pin back towards its leaf::

   [INFO FLW-0943] 60 loads across a quadrant's width get two BUFx4_ASAP7_75t_R each at the corners of the way round
   [INFO FLW-0944] 132 quadrant outputs that cross the other row get a BUFx8_ASAP7_75t_R at the pin, or their own buffers moved there (132 buffers)
   [INFO FLW-0950] 58 spare clock pins get 217 chain buffers
   [INFO FLW-0940] 265 nets crossing a quadrant get M7 guides (2 with more than two pins, 106 off their pin's column); 0 crossing nets are left to the global router

After the tree the flow's own figures improved (worst setup -48.0 ps against -81.3 ps in ``top_15``, 4,488 hold
buffers against 5,284). Global route had no overflow (577,975 um). At global route (SS and FF, func, test inputs
free): setup WNS -65.2 ps, TNS -95.4 ps, the outputs across the other row all met, ``cfg_*`` into u_quad1
-17.5 ps; but hold -199.0 ps and 210 violations in all, from one cause::

   39  158.570   20.580   57.493  406.277 ^ clkbuf_leaf_190_clk_regs/Y (BUFx24_ASAP7_75t_L)
                 638.581  282.769  689.047 ^ u_histogram1/u_sram/u_ram/clk (fakeram_256x128)
   ...
                                  -185.991   slack (VIOLATED)   u_histogram1/u_sram/u_ram/addr_in[1], FF

Diagnosis: the chains were laid from the pin, so each chain's last buffer stood up to 90 um from the leaf that
drives it. Leaf 190 in the north-west corner feeds most of the spares there; their long first wires put 158 fF
on it, its slew reached 638 ps, the SRAM on the same leaf was clocked 283 ps late and its address inputs missed
hold by up to 186 ps, and the chain buffers' inputs read up to 843 ps of slew. Fix: each chain starts 2 um from
its leaf driver and goes on every 60 um to the pin (``top_17``). The run was stopped at the start of detailed
routing.
