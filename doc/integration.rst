===============================
Fragment resolver: integration
===============================

``frag_resolver`` is delivered as a hard block, 1,004.8 x 374.8 um (the spine's height set
by its global route), with eight placed ``frag_lane`` instances and 64 SRAM macros inside it.
It sits between the packet parser to the west and the inspection engines to the east.
Ports and their behaviour are specified in *Fragment resolver: interface*.

Pins and budgets
================

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget against ``clk`` or ``pclk``
   * - ingress ``s_axis_*``
     - west, around the spine
     - inputs 400 ps, ``s_axis_tready`` output 355 ps
   * - egress ``m_axis_*``
     - east, around the spine
     - outputs 355 ps, ``m_axis_tready`` input 400 ps
   * - APB ``apb_*``
     - southwest corner
     - 5 ns in and out, ``pclk`` domain
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - southwest corner, beside the chip's clock generator
     - resets asynchronous
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - southwest corner
     - 30% of the 10 ns shift period

Budgets are input and output delays counted from the mean clock arrival at the block's
registers, so the chip's clock insertion to the block pin is not charged to them. Every
port is timed with a BUFx2_ASAP7_75t_R driver and a 3 fF load, and every port has its own
register next to the pin (``m_axis_tready`` also enables the egress port registers in its
own cycle). The chip must meet the other side of each budget: the parser's outputs arrive
at most 400 ps after the clock edge, and the inspection engines need at most 355 ps from
the block's outputs to their registers. Minimum delays are 0 ps, so the chip's hold margin
is checked with the block's Liberty.

Clocks
======

``clk`` (889 ps in ``func``, 10 ns in ``shift``) and ``pclk`` (10 ns) enter at the
southwest corner and are asynchronous to each other. Inside the block ``clk`` is planned at
at most 595 ps of insertion from the corner pin to every register and macro clock pin, and
100 ps of skew over both levels. The block's Liberty gives the measured insertion. The
chip balances its own registers that talk to the block against that insertion.

Setup is closed at SS (0.63 V, 100 C), hold at SS and FF, with 27 ps setup and 10 ps hold
uncertainty and 5% OCV (10% on the SRAMs). The integrator's clock uncertainty must not
exceed these.

Resets
======

``rst_n`` and ``presetn`` are active low, may be asserted at any time without a clock, and
are released inside the block through two-flop synchronizers. Each must be held low for at
least 16 cycles of its own clock while that clock runs. They may be asserted in any order
and alone.

- ``rst_n`` alone clears the datapath, the lanes and the counters. Beats in flight and
  records not yet sent are lost. The configuration and the trie contents are kept, so the
  datapath resumes with them. No beat is accepted and none is offered while it is low.
- ``presetn`` alone clears the APB register file. The datapath keeps running with its last
  configuration, and software must write CTRL and TIMEOUT again.

Test
====

Both levels have full scan, with chains inserted by the flow.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
   * - ``scan_in[8i+7:8i]``, ``scan_out[8i+7:8i]``
     - the eight chains of lane ``i`` (``clk``)
   * - ``scan_in[70:64]``, ``scan_out[70:64]``
     - the top's ``clk`` chains
   * - ``scan_in[71]``, ``scan_out[71]``
     - the top's ``pclk`` chain

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The
clock gates are transparent while ``scan_en`` is 1. ``test_mode`` selects the mode for
timing and has no logic behind it in the RTL. The reset synchronizers' flops have an
asynchronous reset and stay off the chains, so the tester holds ``rst_n`` and ``presetn``
high during test. Chain lengths and the scan order are in the flow's scan report. The
SRAMs are not on the chains and are not tested by scan.

Power
=====

The block has one supply, VDD and VSS. The top carries power on M7 to M9 and the lanes on
M6 and below, and the chip connects to the M9 straps. Our IR analysis takes its current
from supply bumps on a 50 um pitch per rail over M9, so the chip must offer that pitch or
better over the block.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - static IR drop limit per rail
     - 3%, of which 1% inside a lane and 2% in the top
   * - macro power in the IR analysis
     - every macro active at its Liberty power (the sign-off configuration sets no macro
       power, and the sign-off command adds a configured one to the Liberty power). The
       clock pin alone gives about 3.0 mW at 889 ps for either macro, at or above the
       requirements' 3.0 and 1.6 mW, so the reported drop is an overestimate
   * - cell power
     - from the top workload's activity at TT

The chip's own drop to the M9 straps comes on top of the block's 3%.

Routing
=======

The block uses M1 to M7 for signals and M8 and M9 for power. Lanes use M1 to M6 only. The
chip must not route over the block.

Hand-off views
==============

``make`` builds each view from a clean checkout, and every delivered view is of the final
routed database of each level. Until routed databases exist, the lane's abstract and
Liberty are written from the placed lane, for the top's first runs only.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``frag_lane`` and ``frag_resolver`` layouts, the lane merged into the top
   * - LEF
     - abstracts of ``frag_resolver`` for the chip and of ``frag_lane`` for the top
   * - Liberty
     - timing models of both levels, one per corner (SS, FF, TT), written from SDC without
       the clock port's driving cell
   * - netlist
     - Verilog of both levels after routing, with the SRAMs as instances of
       ``fakeram_256x128`` and ``fakeram_256x64``
   * - SPEF
     - parasitics of both levels per corner
   * - SDC
     - constraints of both levels per mode (``func``, ``shift``)

Estimates from the SRAM models
==============================

The SRAMs are the platform's abstract models, with a typical-only timing view, an
abstract layout and no measured power. These figures rest on them and are marked as
estimates wherever they are reported:

- timing of every path to or from a macro pin, at every corner (10% derate on the typical
  view), and so the flat timing across both levels
- clock insertion and skew at the macro clock pins
- macro power and the IR drop, which count each macro at its Liberty power, at least the
  requirements' 3.0 and 1.6 mW, so the drop is an overestimate
- DRC and LVS inside the macros, which see only their abstracts

The macro outlines and pin positions are taken from the platform's LEF as they are.
