===========================
Louny-RRU integration notes
===========================

The slice ``rru`` is a hard block in a long, narrow slot of about 4:1 between the fabric link layer,
along its north edge, and the egress queue manager, along its south edge. The chip carries four of
them, each owning a quarter of the 128 source line cards. The ports and registers are specified in
the Louny-RRU interface document and the implementation in the Louny-RRU design plan. This note gives
what the chip and the neighbouring blocks must provide, and what the block delivers.

The block comes in two speed grades. Releases 1.0 and 1.1 run ``core_clk`` at 1.475 GHz (678 ps), and
release 2.0 at 1.55 GHz (645 ps). Release 2.0 keeps the slot, outline, pins, pin order, supply pins
and interface of release 1.1, so the chip can take either. Release 2.1 fixes bursts of one-cell
packets above the window limit, which stalled sources in every earlier release. Release 2.2 removes
three hazards of that fix in the reorder manager and is one layout for both bins, at 645 ps and at
678 ps, with the outline, pins and pin order of releases 2.0 and 2.1. It is signed off at 645 ps.
Release 2.3 holds a lagging plane's reports beyond the window instead of losing their packets, and
is again one layout for both bins with release 2.2's outline, pins and pin order. Release 2.4
returns every credit below the window limit within 10 cycles in traffic shapes that release 2.3
returned late, and is a new layout with the same outline, pins and pin order, signed off at 678 ps
only. Release 2.5 returns credits within 10 cycles in two more such shapes, as a new layout with the
same outline, pins and pin order, and is not signed off: a random start state of the ingress
crossing FIFO delays one credit after the minimum resets in the gate-level run (release 2.4 shares
the fault). Where a figure differs between the grades, this note gives both or names the release it
belongs to.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - clock
     - source
     - period
     - relation
   * - ``core_clk``
     - chip PLL
     - 645 ps in the 1.55 GHz bin, 678 ps in the 1.475 GHz bin (releases 1.0 and 1.1 only the
       latter)
     - shared with the egress queue manager
   * - ``fab_clk``
     - fabric link layer
     - 1000 ps
     - shared with the link layer's sender, asynchronous to ``core_clk``
   * - ``mgmt_clk``
     - chip management clock
     - 4000 ps
     - asynchronous to both, used by the register port only

No phase relation between the three clocks is assumed, and every crossing is synchronized inside the
block. Each clock enters at its own pin and no divided clock enters the block. In scan shift the
tester drives all three pins at 5 ns with ``scan_en`` high.

The block's insertion delay is at most 380 ps on every clock. Port timing is referenced to the mean
clock arrival at the block's port registers, and the Liberty model carries that arrival, so the chip
balances its tree to the block's clock pins with the model's figures.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - mean arrival at the port registers, SS / TT / FF
     - latest sink, SS / FF
     - skew, SS / FF
   * - ``core_clk``
     - 303.6 / 225.8 / 181.5 ps
     - 344.7 / 207.5 ps
     - 32.2 / 25.6 ps
   * - ``fab_clk``
     - 309.3 / 233.3 / 190.6 ps
     - 349.8 / 219.8 ps
     - 37.8 / 32.3 ps
   * - ``mgmt_clk``
     - 191.2 / 142.8 / 115.0 ps
     - 203.2 / 123.5 ps
     - 3.3 / 3.5 ps

The figures are release 2.5's. The arrivals are those of the sign-off run and the latest sinks and
skews those of the project's clock check, both on the release database (run record "Release 2.5
sign-off"). The skews leave out the scheduled registers. 19 registers inside the block have a
scheduled offset, none of them at a port: the buffer arbiter's candidate registers are planned 40 ps
early and the chase's link-read select 35 ps early, and as built they arrive 40.8 to 48.1 ps early
at SS and 28.2 to 29.9 ps early at FF (``runs/skew-table.csv``). Releases 1.0 and 1.1 have no
scheduled offset, and releases 2.0 to 2.3 have clock trees of their own, given in their release
records.

Resets
======

The three resets are active low, may be asserted asynchronously, and are released through
synchronizers inside the block, so their release needs no timing relation to any clock. At power-up
all three must be asserted together while every clock runs, for at least the minimum lengths given in
the interface document (Resets, Minimum lengths). They may be released in any order. Each may also be
asserted alone at any time.

The neighbours must follow these rules:

* ``fab_rst_n`` must also reset the link layer's sender of the plane ports. The sender clears its
  credits and keeps ``pl_valid`` low until new credits arrive. A fab reset alone empties the crossing
  FIFOs and the slice then grants 16 fresh credits per plane, so a sender that kept its old credits
  would send cells beyond them. From release 1.1 the slice drops those cells and flags them in
  ``ERROR``.
* ``core_rst_n`` needs no reset of the sender, because the slice returns the credits of the cells that
  it discards. It cuts off a packet that is on the egress bus, so the egress queue manager must drop a
  partial packet that ends without ``eg_last``, or be reset with the core. Beats still transfer at the
  first three ``core_clk`` edges after ``core_rst_n`` falls.
* ``mgmt_rst_n`` abandons a register access in progress without an acknowledge. The master issues it
  again after the reset.

Plane ports
===========

Each plane's sender starts with no credits after ``fab_rst_n`` and receives 16, one per ``fab_clk``
cycle, once the slice is ready. It sends one cell per credit. The link layer's turnaround, from the
cycle in which ``pl_credit`` is high to the first cycle in which that credit can be used on
``pl_valid``, must be at most 6 ``fab_clk`` cycles. Below the window limit the slice returns a credit
within 10 cycles of its cell, so the loop stays within the 16 FIFO entries at one cell per cycle. This
holds while 256 or more slots are free and no discarded packet waits for the egress reader, and the
return is not bounded otherwise.
One-cell packets beyond that limit saturate the reorder windows, and their credits return within 47
cycles while at least 198.4 Gb/s is delivered, or 188.8 Gb/s in releases 1.0 and 1.1 (Louny-RRU
interface, Plane ports and credits). Before release 2.1, bursts of them could stall a source until
the release timeout passed a packet. From release 2.1 every packet is delivered in order as long as
each packet completes at most two sequences ahead of its source's oldest incomplete one, and a report
of a source whose window is crowded waits at its plane while packets are being released, so that
plane's credits wait with it. In release 2.1 three of 90 runs above the limit at 678 ps returned a
credit after 48 to 56 cycles. In release 2.2 the planes take turns at same-source ties and at
crowded windows, and thirty seeds of each run above the limit returned every one-cell credit within
44 cycles at 678 ps and 41 at 645 ps (run record "Release 2.2 reorder hazards"). The design's own
count of this bound has a quarter of a cycle to spare at 678 ps, so the link layer should not count
on more than the interface's 47.

From release 1.1 the slice counts the credits that each sender holds. A cell sent while that count is
zero is dropped at the port, counted nowhere, and sets the plane's bit in ``ERROR`` (0x0014). Every
later cell and every credit stay exact, so the link layer needs no reset, and the cell is simply lost.
Software should read ``ERROR`` now and then, clear the bits it has seen by writing them back as 1, and
treat a set bit as a fault of the plane's sender. The interface document gives when a read is certain
to see an overrun and where a clear and an overrun meet (Louny-RRU interface, Error register).

Sender errors in release 1.0
----------------------------

Release 1.0 has neither the count nor ``ERROR``, and its interface text says only that the slice may
lose the cell or an unread one. That text is wrong for release 1.0 as built. The input register takes
every cell on ``pl_valid`` and the FIFO writes it at its write pointer. With 16 unread entries, which
the saturating regime reaches while credits take up to 47 cycles, a cell sent without a credit
overwrites the oldest unread entry. The write pointer then stands 17 ahead of the read pointer, so the
read side reads 17 entries, reads the overwritten entry twice (the new cell at both places, the old one
lost) and returns 17 credits. The FIFO's storage is read from the core domain, so a read that meets
that write can also capture a torn word, part old cell and part new. The cells that follow therefore
include duplicated or torn ones, not only a lost one, and they pass the header check like any other
cell. A torn header usually fails its CRC and resynchronizes the plane, but a torn payload under a good
header is delivered. Chips built on release 1.0 must keep every sender within its credits.

Port timing
===========

The budgets below are the specification's locked limits, the same in both grades, since they are the
neighbours' own paths. Input delays are the time after the clock edge at which the input is stable,
and output delays the time before the next edge that the neighbour needs. Both count from the mean
clock arrival at the block's port registers. Every port is registered at the boundary, behind one
buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - ports
     - clock
     - input, min and max
     - output, min and max
     - left for the block, of the period
   * - ``pl_valid``, ``pl_cell``, ``pl_credit``
     - ``fab_clk``
     - 0, 400 ps
     - 0, 400 ps
     - 600 ps in, 600 ps out, of 1000
   * - ``eg_*``
     - ``core_clk``
     - 0, 340 ps
     - 0, 300 ps
     - 305 ps in, 345 ps out, of 645 (338 and 378 ps of 678 in releases 1.0 and 1.1)
   * - ``cfg_*``
     - ``mgmt_clk``
     - 0, 2.0 ns
     - 0, 2.0 ns
     - 2.0 ns in, 2.0 ns out, of 4.0

Setup uncertainty is 20 ps on ``core_clk``, 30 ps on ``fab_clk`` and 100 ps on ``mgmt_clk``, and hold
uncertainty is 8 ps. Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV. The
port budgets apply in the functional mode only.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - neighbour
   * - north
     - ``pl_valid``, ``pl_cell`` and ``pl_credit`` of each plane in plane order from west to east,
       ``fab_clk``, ``fab_rst_n``, scan chains 1 to 6
     - fabric link layer
   * - south
     - ``eg_*`` near the middle of the edge, ``core_clk``, ``core_rst_n``, scan chains 7 to 15
     - egress queue manager
   * - west
     - ``cfg_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``, scan chain 0
     - register master

The block uses layers up to M7 for signals and supply. M8 and M9 belong to the chip, which may route
over the whole block on them. The block's supply pins are its M7 straps.

Power
=====

The supply enters where the chip's M8 straps cross the block's M7 straps. The IR analysis assumes
chip M8 straps of each supply every 21.6 um along the block's height, with VDD and VSS alternating at
10.8 um, each crossing every M7 strap of its own net. Because the chip's M8 and M9 grid adds its own
drop above those points, the block's grid is designed for at most 2% static drop, and the remaining
1% of the 3% limit is the chip's share. The analysis adds to each macro's Liberty power its power at
full rate: 7 mW per 256x256, 2 mW per 256x32 and 1 mW per 32x46 macro in releases 1.0 and 1.1, and
7.36, 2.11 and 1.06 mW in release 2.0, which accesses them once per 645 ps. A chip grid with a coarser
M8 pitch must be checked against the block's figure again.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - rail
     - releases 1.0 and 1.1
     - release 2.0
     - worst place in release 2.0
   * - VDD
     - 2.55%
     - 2.39%
     - west context macro
   * - VSS
     - 2.74%
     - 2.42%
     - west context macro

The drops are those of the sign-off IR check on each release's routed layout (run records "Power
grid for the IR limit" and "Release 2.0 sign-off"). Releases 1.0 and 1.1 exceed the block's 2% share
on both rails, so the chip's M8 and M9 grid may add at most 0.26% of VSS drop above the feed points
for the 3% limit to hold at the worst point, and that allowance is kept for either grade. Release
2.0's grid has its core M5 straps every 3.6 um instead of 5.4 um, with the same M7 straps and feed
points, and meets the 2% share with the grade's macro figures alone (1.15% VDD, 1.29% VSS, ``make ir-share`` on
the release database).

Each context macro has three short M7 straps of each supply of its own, 0.544 um wide, and the chip's
M8 straps must join them too where they cross them. They are not pins of the abstract.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - supply
     - centre lines (um)
     - extent (um)
   * - VDD
     - x = 46.559, 48.719, 50.879, 418.295, 420.455, 422.615
     - y = 2.977 to 13.937
   * - VSS
     - x = 45.887, 48.047, 50.207, 417.623, 419.783, 421.943
     - y = 2.593 to 18.953

Views
=====

``make views`` writes the hand-off views from the final database into ``build/flow/views``, and
``make check-views`` reads each one back. For release 1.1, ``make views-eco1`` writes the same set from
the ECO's database into ``build/eco1/views``, and ``make checks-eco1`` reads them back. The release 1.1
views keep release 1.0's outline, pins, pin order and supply pins (the sign-off's frozen check), and
their timing models were read back against the port budgets (run record "Release 1.1 sign-off").
Release 2.0's views come from its own layout through ``make views``, with the same outline, pins, pin
order and supply pins, and its timing models are made at 645 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - ``rru.gds``
     - the routed block merged with the standard cells of the PDK. The SRAM macros are references
       without layout, as the PDK gives them.
   * - ``rru.lef``
     - outline, every signal pin on its edge and layer, the supply pins on M7, and obstructions over
       the whole outline on M1 to M7
   * - ``rru_ss.lib``, ``rru_tt.lib``, ``rru_ff.lib``
     - port timing in the functional mode, one corner a file (see Timing model)
   * - ``rru.v``
     - routed netlist with the scan chains stitched, without taps and fill
   * - ``rru_ss.spef``, ``rru_tt.spef``, ``rru_ff.spef``
     - parasitics of the routed block. The PDK has one set of extraction rules, so the three files
       are one extraction.
   * - ``rru_func_CORNER.sdc``, ``rru_shift_CORNER.sdc``
     - the constraints of both modes as signed off, one file a corner, with the port clock arrivals
       written in as values. They source nothing and name no path.
   * - skew table
     - every flop or macro clock pin given an offset, with the offset and the worst setup and hold
       slack on each side at SS and FF (``make check-clocks``), written from the signed layout's own
       DEF. Release 2.5 schedules 19 registers in two groups, the buffer arbiter's candidate
       registers at -40 ps and the chase's link-read select at -35 ps, none at a port, and the
       table gives each pin's offset as built, -40.8 to -48.1 ps at SS and -28.2 to -29.9 ps at FF.

Timing model
------------

The Liberty models are extracted from the routed database with its own parasitics, one corner a
session, in the functional mode and without the port drivers of the sign-off constraints. Each input
of ``pl_*``, ``eg_ready`` and ``cfg_*`` has a setup and a hold arc against its own clock, each output a
clock-to-output arc, and each clock pin its minimum and maximum tree path, minimum period and minimum
pulse width. The setup and hold arcs hold the block's 5% on-chip variation, but the delay arcs and tree
paths are nominal, so the chip's timer must derate the instance by 5% as it does its own cells. A
port's wire appears as pin capacitance (up to 29 fF on ``pl_cell``), and output tables count the pin's
own capacitance (up to 20 fF on ``eg_*``) into the load. A timer that reads the release 2.0 model with
the port driver of the block's constraints, counting the driver's load-dependent delay alone, finds
port margins within 18 ps of the routed block's port slack at SS, and within 4 ps on ``eg_ready``.

The model leaves out the paths inside the block, which the block's sign-off covers, the crossing
bounds and the other exceptions, the scan shift mode and the scan ports, and the ten register-port
inputs that the block never reads. The resets carry only the bound of their maximum delay. Crosstalk
is not modelled, and neither is the credit for the clock path that a port register shares with the
block's mean arrival, so the model is slightly pessimistic there. The block's constraints drive its
clock ports as well, where the model's clock pins see a sharp edge, so the block's own input slack
can lie a few picoseconds under the model's margins (18.5 against 22.0 ps of setup on ``eg_ready``
at SS). Timing through the SRAM macros rests on typical-only views with a 10% derate and is an
estimate.

Measured figures
================

The figures below are release 1.0's at 1.475 GHz, from its release run (run record "Release 1.0
sign-off"), and release 2.0's at 1.55 GHz, from its release run (run record "Release 2.0 sign-off").

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - figure
     - target
     - release 1.0
     - release 2.0
   * - setup, func at SS
     - met
     - +20.7 ps (shift +2217.4 ps)
     - +9.9 ps (shift +2406.9 ps)
   * - hold, both modes, at SS, TT and FF
     - met
     - +27.2, +21.7, +13.5 ps
     - +18.3, +12.7, +9.6 ps
   * - clock insertion, latest sink
     - at most 380 ps
     - 334.0 ps (``fab_clk``, SS)
     - 338.9 ps (``fab_clk``, SS)
   * - clock skew without offsets
     - at most 60 ps
     - 49.0 ps (``core_clk``, SS)
     - 43.9 ps (``fab_clk``, SS), 35.4 ps (``core_clk``)
   * - largest offset from nominal
     - at most 120 ps
     - none scheduled
     - -20.6 ps, 19 registers, none at a port
   * - static IR drop of the block's grid
     - at most 2% (limit 3%)
     - 2.55% VDD, 2.74% VSS
     - 2.39% VDD, 2.42% VSS
   * - hold-buffer share of standard-cell area
     - under 7%
     - 5.51%
     - 5.47%
   * - power at full rate (workload run, TT)
     - none given
     - 188.3 mW on VDD, of which 100.0 mW in the macros
     - 196.8 mW on VDD, of which 105.4 mW in the macros

The whole supply current enters on VDD and returns on VSS, so the power is given once. It is made of
113.7 mW internal, 30.9 mW switching and 1.8 mW leakage power at TT in release 1.0, with the workload
run's activity, and the 42 mW that the specification adds for the macros at full rate. The macros take
100.0 mW of the total. In release 2.0 it is 119.0 mW internal, 31.8 mW switching and 1.8 mW leakage,
and 44.2 mW added for the macros at 645 ps, of which the macros take 105.4 mW. Leakage at SS is
several times higher.

Release 2.0's simulation figures come from ``make sim``, the twelve testbench runs from a zero and
from a random start state, at the testbench's core clock of 646 ps (its 1 ps time step rounds the
645 ps half period up). Every run passed.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure (release 2.0, run)
     - target
     - measured
   * - egress rate (``+test=workload``)
     - at least 395.6 Gb/s
     - 396.2 Gb/s
   * - ingress rate per plane (``+test=burst``)
     - at least 253.0 Gb/s
     - 256.0 Gb/s
   * - delivered rate in overload (``+test=full``)
     - at least 90% of the egress cycles
     - 396.2 Gb/s
   * - one-cell packets behind a standing backlog (``+test=small``)
     - at least 198.4 Gb/s
     - 393.7 Gb/s
   * - credit return below the window limit (every run)
     - 10 ``fab_clk`` cycles
     - 6 cycles
   * - credit return with the windows saturated (``+test=small``)
     - 47 ``fab_clk`` cycles
     - 29 cycles
   * - release latency (``make check-release-latency``)
     - at most 8 core cycles
     - 7 cycles

Known limits
============

* One-cell packets held at the egress rate behind a standing backlog are delivered below the
  egress ceiling, at 393.7 rather than 396.3 Gb/s in release 2.0 (``make sim``, ``+test=small``, at
  646 ps), and at 375.3 rather than 377.6 Gb/s in releases 1.0 and 1.1 (their sign-off runs at
  678 ps). Their credits follow the saturating regime (within 47 ``fab_clk`` cycles, at least
  198.4 Gb/s, or 188.8 Gb/s in releases 1.0 and 1.1). The link layer must not count on the 10-cycle
  bound for such traffic.
* Bursts of one-cell packets beyond the window limit have been seen to hold back some sources'
  packets until the release timeout passes them, in both grades. The cause is open (Louny-RRU design
  plan, Credit return).
* The block's own IR drop in releases 1.0 and 1.1 exceeds its 2% share, so the chip's M8 and M9 grid
  may add at most 0.26% of VSS drop above the feed points. Release 2.0 stays within that allowance.
* Timing through the SRAM macros rests on their typical-only views and is an estimate.
