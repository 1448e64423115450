Vistula-PDCCH integration notes
===============================

Vistula-PDCCH is one hard block, cell ``vistula_pdcch``, with a die of 1,836.48 x 1,232.28 um and seven SRAMs inside. You place it once per chip. It comes in two revisions, base and final, with the same outline and pins, so the final revision replaces the base one in place. The views and every figure taken from them are from run R20, release 1.1, which built both revisions with ``make signoff`` on a clean clone of commit 846a037. Its build folder held the stage databases of the release's earlier runs (R18 and R19). Placement was made again and came out byte for byte the same, and the clock tree and routing were kept, while the ECO rounds, the finish stage, the views and every check ran anew. Sign-off's verdict on each revision is given in the release record (runs/r20_release.rst). Where a figure of release 1.0 is kept for comparison, it is named as run R17. The figures change when the blocks are rebuilt, and the views are then written again from the new databases.

abstract/ holds the views of run R29 (commit 5baf302), the layouts of the RTL after release 1.1's five repairs, on the power grid whose Metal5 straps lie centred between the rails; the pins and outline are unchanged (``make check-lef-pins``). R29's figures for these notes: worst clock pin 79.4 ps (base) and 97.6 ps (final); clk_reg may be 0.735 ns later or 0.963 ns earlier than clk_core at the pins at the slow corner (base; final 0.925 and 0.849 ns), and 0.260 or 0.313 ns at the fast one (final 0.343 and 0.310 ns); the clk_reg offset +0.023 ns (base) and -0.022 ns (final) at the slow corner; 35,829 and 27,307 decap cells with 1,567.6 and 1,169.0 pF; idle power 13.8% (1.567 against 11.315 mW) and 14.3% (1.650 against 11.543 mW); sign-off setup +0.332 and +0.154 ns, hold +0.053 and +0.051 ns, workload power 14.27 and 14.49 mW, static IR drop 0.080% (0.958 mV, VDD) and 0.080% (0.965 mV, VSS). In both revisions the core reset's paths through clear pins reach the ports within their budgets (``make check-reset-paths``, worst dci_valid +0.672 and +0.795 ns at the slow corner). The rest of these notes gives release 1.1's figures, which the paragraph below describes, wherever R29 is not named.

Run R21 (release 1.1, commit 493ba2f) rebuilt both revisions with ``make signoff`` from an empty build folder and reproduced R20's final revision byte for byte, databases and views alike. For the base revision it reproduced run R22, which had added two clock buffers to R20's base layout in the last ECO round (runs/r22_base_clock_slew.rst). The LEF is unchanged by them, and the Liberty models differ from R20's by fractions of a picosecond in the clock paths. abstract/ holds R21's views. The figures below are R20's and hold for R21, except these of the base revision, where R21 (as R22) reads: worst input hold with no driver +0.532 ns (slow) and +0.171 ns (fast), both at ``sf_sfn[2]``; clk_reg may be 0.576 ns later or 1.247 ns earlier than clk_core at the slow corner and 0.218 or 0.402 ns at the fast one; the clk_reg offset -0.002 ns (slow) and +0.042 ns (fast); 36,710 decap cells with 1,612.8 pF and 19,080 plain fill cells; idle power 13.9% (1.601 against 11.558 mW); sign-off setup +0.210 ns and workload power 14.51 mW.

Views
-----

``make views`` writes the views of both revisions into build/base/views/ and build/final/views/ (``make REV=final views`` for one). It reads the finish stage's database, and runs the finish stage first where that database is missing. The LEF and the four Liberty models are also committed in abstract/base/ and abstract/final/. ``make views-commit`` copies newly built ones there, and sign-off compares the committed files with the built ones.

.. list-table::
   :header-rows: 1

   * - View
     - File in build/REV/views/
     - Written by
     - Content
   * - layout
     - vistula_pdcch.gds
     - flow/views_gds.py
     - the finish stage's GDS with the kit's standard-cell and SRAM layouts in it
   * - abstract
     - vistula_pdcch.lef
     - flow/views_lef.tcl
     - outline, signal pins with the gate or diffusion area behind each, TopMetal1 supply pins, obstructions on Metal1 to Metal5
   * - timing models
     - vistula_pdcch_slow.lib, vistula_pdcch_fast.lib, vistula_pdcch_shift_slow.lib, vistula_pdcch_shift_fast.lib
     - flow/views_timing.tcl
     - functional and scan shift mode at each corner, from the database with its sign-off extraction
   * - netlists
     - vistula_pdcch.v, vistula_pdcch_power.v
     - flow/views_netlist.tcl
     - without and with supply pins, fill cells left out
   * - parasitics
     - vistula_pdcch_slow.spef, vistula_pdcch_fast.spef
     - flow/views_netlist.tcl
     - the sign-off extraction, capacitance scaled by 1.12 at the slow and 0.88 at the fast corner, resistance nominal
   * - constraints
     - vistula_pdcch_func.sdc, vistula_pdcch_shift.sdc
     - flow/views_sdc.tcl
     - each mode's constraints as the block is signed off, self-contained
   * - chip-top budgets
     - vistula_pdcch_top_func_slow.sdc, vistula_pdcch_top_func_fast.sdc, vistula_pdcch_top_shift_slow.sdc, vistula_pdcch_top_shift_fast.sdc
     - flow/views_budgets.tcl
     - each mode's port budgets at the block's pins for one corner, to be read with the timing model of that mode and corner

The corners are those of sign-off. The slow corner is 1.08 V and 125 C (SRAMs at 1.08 V and 125 C), the fast corner 1.32 V and -40 C (SRAMs at 1.32 V and -55 C).

.. list-table:: Build of the views on the R20 databases (make views within make signoff, seconds)
   :header-rows: 1

   * - Group
     - Base
     - Final
   * - layout, with the SRAM comparison
     - 18
     - 15
   * - abstract
     - 8
     - 5
   * - netlists and parasitics
     - 2
     - 3
   * - constraints, functional
     - 42
     - 36
   * - constraints, shift
     - 37
     - 32
   * - timing model and chip-top SDC, functional, slow
     - 18
     - 18
   * - timing model and chip-top SDC, functional, fast
     - 17
     - 17
   * - timing model and chip-top SDC, shift, slow
     - 18
     - 17
   * - timing model and chip-top SDC, shift, fast
     - 19
     - 17
   * - total
     - 179
     - 160

Release 1.0 built neither the shift models nor the chip-top SDCs, and took 87 s (base) and 102 s (final) for its views in run R17.

.. list-table:: Sizes of the views, R20 (ls -l in make views)
   :header-rows: 1

   * - View
     - Base
     - Final
   * - GDS
     - 49.3 MiB
     - 53.7 MiB
   * - LEF, with the antenna statements
     - 122 KiB
     - 122 KiB
   * - each Liberty model, functional
     - 285 KiB
     - 285 KiB
   * - each Liberty model, shift
     - 286 KiB
     - 286 KiB
   * - netlist without / with supply pins
     - 7.0 / 9.1 MiB
     - 7.3 / 9.4 MiB
   * - each SPEF
     - 43.2 MiB
     - 48.1 MiB
   * - each SDC
     - 6 to 7 KiB
     - 6 to 7 KiB
   * - each chip-top SDC
     - 6 to 9 KiB
     - 6 to 9 KiB

The release record (runs/r20_release.rst) gives the SHA-256 checksum of every view.

Layout
~~~~~~

The GDS holds the full layout of every SRAM, so you need no separate SRAM GDS. The flow streams the routed block with the kit's layouts of the standard cells and of the three SRAM macros merged in. ``make views`` then compares each SRAM in the GDS with the kit's own GDS, layer by layer, and stops if any layer differs. On both revisions all three macros equal the kit's layouts on all 34 layers (R20). Note that the three kit files share the names of some sub-cells, and the stream merges same-named cells. Those sub-cells therefore hold the shapes of all three files, which coincide, so the geometry is unchanged.

Abstract
~~~~~~~~

The LEF is an OpenROAD abstract (``write_abstract_lef -bloat_occupied_layers``). Each of Metal1 to Metal5 is obstructed over the whole outline, so you cannot route across the block below TopMetal1. TopMetal1 carries only the supply straps, which are the VDD and VSS pins. TopMetal2 holds nothing and is yours, and you should route over the block on TopMetal2 only, because the block's grid owns TopMetal1 even where the abstract leaves it open between the straps.

Every signal pin also states what lies behind it for antenna checks, as the LEF standard has it for a block pin. ``ANTENNAGATEAREA`` on an input and ``ANTENNADIFFAREA`` on an output carry no layer, so each holds on every layer. flow/views_lef.tcl sums them over the cell pins on the pin's net from the kit's cell LEF (sg13g2_stdcell.lef), taking one figure per cell pin where the kit lists a gate on several layers. An antenna diode that routing placed on an input's net adds its diffusion to that input. ``ANTENNAPARTIALMETALAREA`` gives, for each layer, the metal of the block's own wire on the pin's net, measured from the routed segments at the layer's default width (the router's small patches are left out). The writer's abstract has none of these statements, and the step stops if an input reaches cells but no gate or an output has no diffusion behind it.

.. list-table:: Cells behind the signal pins, R20 (pins of each revision)
   :header-rows: 1

   * - Pins
     - Cells on the pin's net
     - Gate area (um2)
     - Diffusion area (um2)
     - Base
     - Final
   * - output
     - sg13g2_buf_1
     -
     - 0.7086
     - 162
     - 162
   * - output
     - sg13g2_tielo, and two sg13g2_mux2_1 inputs
     - 0.4524
     - 0.2992
     - ``csr_bresp[1:0]``, ``csr_rresp[1:0]``, ``mtch_tuser[1:0]``
     - ``csr_bresp[1:0]``, ``csr_rresp[1:0]``, ``mtch_tuser[1:0]``
   * - output
     - sg13g2_buf_8
     -
     - 2.8272
     - ``demap_ready``
     - ``demap_ready``
   * - input
     - sg13g2_dlygate4sd3_1 (hold repair)
     - 0.1092
     -
     - 161
     - 175
   * - input
     - sg13g2_buf_1
     - 0.1807
     -
     - 26
     - 20
   * - input
     - sg13g2_dlygate4sd3_1 (hold repair) and a diode (sg13g2_antennanp)
     - 0.1092
     - 2.0154
     - 14
     - ``csr_awaddr[3]``, ``demap_kind[0]``
   * - input
     - none
     - 0
     -
     - ``csr_araddr[1:0]``, ``csr_awaddr[1:0]``, ``csr_wdata[31]``
     - ``csr_araddr[1:0]``, ``csr_awaddr[1:0]``, ``csr_wdata[31]``
   * - input
     - sg13g2_buf_1 and a diode (sg13g2_antennanp)
     - 0.1807
     - 2.0154
     - ``demap_valid``, ``rst_tdec_n``
     - ``csr_araddr[5:4]``, ``csr_awaddr[7]``, ``demap_valid``, ``rst_tdec_n``, ``test_mode``
   * - input
     - sg13g2_buf_16
     - 1.4508
     -
     - ``clk_core``
     - ``clk_core``, ``rst_core_n``
   * - input
     - sg13g2_buf_8
     - 0.7254
     -
     - ``clk_tdec``
     - ``clk_tdec``
   * - input
     - sg13g2_buf_8 and a diode (sg13g2_antennanp)
     - 0.7254
     - 2.0154
     - ``rst_core_n``
     - 0
   * - input
     - sg13g2_buf_2 and a diode (sg13g2_antennanp)
     - 0.2132
     - 2.0154
     - ``rst_reg_n``
     - 0
   * - input
     - sg13g2_dlygate4sd2_1, the delay that balances clk_reg
     - 0.1092
     -
     - 0
     - ``clk_reg``

After ``buffer_ports`` each input drives one input buffer, which hold repair may have turned into a delay cell, and each output is driven by one buffer. The clock pins drive the first cell of their tree. At clk_reg that is the delay cell that balances it to clk_core (flow/clock_balance.tcl), which the base revision's row of sg13g2_dlygate4sd3_1 includes. The six constant outputs share their net with the tie cell's other loads in the block, so they state both areas. The five inputs that no register reads reach no cell and state a gate area of 0. Placement keeps most first cells near their pins, but not all. Half the pins have theirs within 22.1 um (base) and 20.8 um (final). The first cells of ``clk_core``, ``demap_ready``, ``rst_core_n`` and ``rst_tdec_n`` lie 1,054 to 1,295 um inside the base revision, and those of ``clk_core``, ``demap_ready``, ``demap_valid`` and ``rst_core_n`` 908 to 1,271 um inside the final one. The tie cells of the constant outputs lie up to 1,366 um (base) and 1,284 um (final) from their pins. build/REV/views/antenna_pins.rpt lists the cells, their distance and the metal behind every pin.

Antennas at the pins
~~~~~~~~~~~~~~~~~~~~

Inside the block, each net from a pin to its first cell is routed and checked with the block's own antenna check, which sign-off passes. The wires that your router draws to the pins are yours to check, and the areas in the LEF let your tools see the gate behind each input and the diffusion behind each output. Without them a router treats a block pin as a net end with neither, and a net whose only gate is inside the block passes its antenna check whatever its length.

- Read the LEF as it is into your router, and run OpenROAD's ``check_antennas`` (or your router's own check) on the routed chip. It counts the block's gate and diffusion areas on every net that reaches a pin. Where your checker reads ``ANTENNAPARTIALMETALAREA``, it also adds the block's own metal on the net to yours. Repair what it finds with the kit's diode, sg13g2_antennanp, placed beside the block's pin, for example with ``repair_antennas sg13g2_antennanp`` before detailed routing.
- The kit allows a cumulative metal-to-gate ratio of 200 on Metal1 to TopMetal1 until a diffusion joins the net. An input with the 0.1092 um2 of sg13g2_dlygate4sd3_1 behind it (the most common case in R20) therefore takes about 22 um2 of your metal, some 109 um of minimum-width wire, and one with the 0.1807 um2 of sg13g2_buf_1 about 36 um2, on the layers that are drawn before your driver's diffusion joins the net. Expect diodes on long nets into the block's inputs that your router reaches from above.
- The kit's KLayout antenna deck reads the GDS flat and sees the block's own cells, but it credits a diffusion that joins the net only on a higher metal, so it passes some nets that ``check_antennas`` reports. Use ``check_antennas`` on the chip's database as the check and the deck as a second look.
- Some inputs' nets already hold much metal inside the block. In the base revision ``sf_sfn[0]`` has 130.9 um2 of Metal5 and ``sf_sfn[9]`` 128.4 um2 of Metal3, both with a diode, and ``sf_sfn[7]`` 127.8 um2 of Metal3, each against 0.1092 um2 of gate. In the final revision ``demap_valid`` has 223.3 um2 of Metal5 and 68.7 um2 of Metal4 against 0.1807 um2 of gate, with a diode, and ``sf_strobe`` 95.8 um2 of Metal3 against 0.1092 um2. Some clock and reset nets carry more behind larger gates or a diode, for example ``clk_core`` with 222.7 um2 of Metal5 in the base revision (R20). The block's own check passes them, but your metal on the pin's layer adds to the block's. Look at those nets first, and put a diode beside the pin where your wire to it is long.
- The revisions may have different cells behind a pin, so check the chip with the LEF of the revision that you build. ``make check-lef-pins`` lists the pins whose areas differ.

Timing models
~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` from the routed database, the sign-off extraction of its corner and the integration SDC of its mode below, in a session that loads that corner alone. With several corners loaded, the fast model would get the slow corner's clock arrivals. The integration SDC sets no input driver, because the writer would count the driver's delay into every arc, the clock pins' too. Each model gives the setup and hold of each input against its clock, the clock-to-output delay of each output as a table over load, the capacitance of every pin, the minimum and maximum clock tree path of each clock pin, and the area of the outline (2,263,057.574 um2). VDD and VSS are supply pins.

.. list-table::
   :header-rows: 1

   * - Model
     - Mode
     - Corner
   * - vistula_pdcch_slow.lib
     - functional
     - slow
   * - vistula_pdcch_fast.lib
     - functional
     - fast
   * - vistula_pdcch_shift_slow.lib
     - scan shift, 40 ns on every clock
     - slow
   * - vistula_pdcch_shift_fast.lib
     - scan shift, 40 ns on every clock
     - fast

In the shift models ``scan_in`` and ``scan_out`` of each chain have their setup, hold and clock-to-output against the chain's clock, and ``scan_en`` has setup and hold against each of the three clocks, into the scan flops and clock gates of that clock's domain. The shift mode's integration SDC times ``scan_en`` with the tester's quarter of the period where sign-off holds it at 1, because the tester switches it between shift and capture, and your scan-enable tree must meet it. Because ``scan_en`` is free, the shift models also carry the functional ports' arcs of the capture paths at 40 ns. ``test_mode`` is held at 1 in the shift models and at 0 in the functional ones, so it has no arcs. Note the following:

- The arcs carry neither the block's 5% derates nor its clock uncertainty, because the model writer takes the derates out of the session while it works. ``make check-views-read`` reports what the derates take from each corner's port slacks (below). Apply your own derates and uncertainty to the block's arcs.
- Each arc holds one delay, that of the longest path, so hold at the block's outputs is optimistic in both models of a mode. Use the fast model and keep your own hold margin at the outputs.
- Time the models with propagated clocks. With ideal clocks OpenSTA takes a model's clock tree path out of its arcs, as if your tree had already balanced the block.
- The models carry no power data. Use the power figures below.

Constraints
~~~~~~~~~~~

Each SDC is the block's own constraint file for its mode, with two changes. The sign-off helper is replaced by the register that each clock's budgets are measured from, chosen nearest the clock's mean insertion delay at both corners, and the input driver (``set_driving_cell`` sg13g2_buf_4 on every input) is left out, because your cells drive the block's inputs. The shift mode's SDC also times ``scan_en`` (see Timing models). It keeps the clocks and their relation, the mode settings, loads, derates, port budgets and every exception with its reason as a comment. Read it with the netlist and a SPEF, because it names register pins inside the block.

Sign-off times each corner alone with the helper and the driver, so its slacks differ from those of the integration SDC in two ways. The helper picks each corner's own reference register, a few ps from the one that serves both corners, and the missing driver takes its delay (about 0.1 ns at the slow corner) out of every input path, the clock pins' too. Hold at an input with a budget of 0 is then what the block's own wire and buffer give, so the worst hold of the integration SDC is smaller than sign-off's. ``make check-views-read`` reads each mode's SDC with the netlist and each corner's extraction and compares its worst slacks with those of the session that wrote the model of that mode and corner, which reads the same SDC. In run R20 the functional SDC gives setup +0.209 and hold +0.063 ns at the slow corner and setup +2.576 and hold +0.063 ns at the fast one in the base revision, and setup +0.338 and hold +0.136 ns (slow), +2.587 and +0.052 ns (fast) in the final one.

Hold at every input with the integration SDC, the netlist and each corner's extraction, and no input driver, is printed by ``make check-views-read``, which also writes the slack of every input to build/checks/views/read_REV/input_hold.rpt. The worst input of each interface in the functional mode, at both corners of both revisions:

.. list-table:: Hold at the inputs with no driver, functional mode, R20 (ns)
   :header-rows: 1

   * - Inputs
     - Base, slow
     - Base, fast
     - Final, slow
     - Final, fast
   * - ``csr_araddr[*]``
     - 1.010 (csr_araddr[5])
     - 0.318 (csr_araddr[5])
     - 0.870 (csr_araddr[9])
     - 0.270 (csr_araddr[6])
   * - ``csr_arvalid``
     - 1.233 (csr_arvalid)
     - 0.464 (csr_arvalid)
     - 1.403 (csr_arvalid)
     - 0.538 (csr_arvalid)
   * - ``csr_awaddr[*]``
     - 0.765 (csr_awaddr[6])
     - 0.277 (csr_awaddr[6])
     - 0.746 (csr_awaddr[5])
     - 0.271 (csr_awaddr[5])
   * - ``csr_awvalid``
     - 1.317 (csr_awvalid)
     - 0.528 (csr_awvalid)
     - 1.369 (csr_awvalid)
     - 0.549 (csr_awvalid)
   * - ``csr_bready``
     - 1.401 (csr_bready)
     - 0.543 (csr_bready)
     - 1.026 (csr_bready)
     - 0.387 (csr_bready)
   * - ``csr_rready``
     - 1.735 (csr_rready)
     - 0.688 (csr_rready)
     - 1.798 (csr_rready)
     - 0.731 (csr_rready)
   * - ``csr_wdata[*]``
     - 0.832 (csr_wdata[6])
     - 0.307 (csr_wdata[6])
     - 0.801 (csr_wdata[21])
     - 0.289 (csr_wdata[21])
   * - ``csr_wstrb[*]``
     - 0.931 (csr_wstrb[2])
     - 0.347 (csr_wstrb[2])
     - 0.940 (csr_wstrb[2])
     - 0.328 (csr_wstrb[2])
   * - ``csr_wvalid``
     - 1.213 (csr_wvalid)
     - 0.495 (csr_wvalid)
     - 1.299 (csr_wvalid)
     - 0.528 (csr_wvalid)
   * - ``dci_ready``
     - 0.793 (dci_ready)
     - 0.329 (dci_ready)
     - 0.875 (dci_ready)
     - 0.315 (dci_ready)
   * - ``demap_data[*]``
     - 0.697 (demap_data[23])
     - 0.251 (demap_data[4])
     - 0.681 (demap_data[19])
     - 0.294 (demap_data[57])
   * - ``demap_index[*]``
     - 0.717 (demap_index[1])
     - 0.306 (demap_index[1])
     - 0.779 (demap_index[8])
     - 0.342 (demap_index[8])
   * - ``demap_kind[*]``
     - 1.412 (demap_kind[1])
     - 0.528 (demap_kind[1])
     - 0.795 (demap_kind[1])
     - 0.275 (demap_kind[1])
   * - ``demap_last``
     - 1.520 (demap_last)
     - 0.576 (demap_last)
     - 1.092 (demap_last)
     - 0.446 (demap_last)
   * - ``demap_valid``
     - 1.117 (demap_valid)
     - 0.386 (demap_valid)
     - 0.503 (demap_valid)
     - 0.292 (demap_valid)
   * - ``mtch_tready``
     - 0.587 (mtch_tready)
     - 0.291 (mtch_tready)
     - 0.833 (mtch_tready)
     - 0.354 (mtch_tready)
   * - ``scan_in[*]``
     - 1.035 (scan_in[3])
     - 0.332 (scan_in[3])
     - 1.086 (scan_in[1])
     - 0.340 (scan_in[1])
   * - ``sf_sfn[*]``
     - 0.577 (sf_sfn[4])
     - 0.185 (sf_sfn[4])
     - 0.812 (sf_sfn[6])
     - 0.254 (sf_sfn[2])
   * - ``sf_strobe``
     - 1.174 (sf_strobe)
     - 0.425 (sf_strobe)
     - 1.292 (sf_strobe)
     - 0.434 (sf_strobe)
   * - ``sf_subframe[*]``
     - 1.140 (sf_subframe[2])
     - 0.416 (sf_subframe[2])
     - 1.217 (sf_subframe[0])
     - 0.437 (sf_subframe[0])
   * - ``tdec_data[*]``
     - 0.723 (tdec_data[0])
     - 0.277 (tdec_data[0])
     - 0.783 (tdec_data[26])
     - 0.289 (tdec_data[26])
   * - ``tdec_first``
     - 0.832 (tdec_first)
     - 0.309 (tdec_first)
     - 0.927 (tdec_first)
     - 0.341 (tdec_first)
   * - ``tdec_last``
     - 0.882 (tdec_last)
     - 0.327 (tdec_last)
     - 0.929 (tdec_last)
     - 0.332 (tdec_last)
   * - ``tdec_valid``
     - 1.130 (tdec_valid)
     - 0.400 (tdec_valid)
     - 0.821 (tdec_valid)
     - 0.280 (tdec_valid)

Every input meets hold with no driver, at both corners of both revisions and in both modes. The worst input is 0.577 ns at ``sf_sfn[4]`` at the slow corner and 0.185 ns at ``sf_sfn[4]`` at the fast one in the base revision, and 0.503 ns at ``demap_valid`` and 0.254 ns at ``sf_sfn[2]`` in the final one. The shift mode gives the same slack at every input of the table, and ``scan_en``, which the shift mode times, has 1.443 and 0.398 ns (base, slow and fast) and 1.397 and 0.397 ns (final). In run R17 the base revision's ``demap_last`` missed by 0.078 ns at the slow corner, on its one path into ``u_reg_ingress.beat_last``, because hold repair saw that input through the constraints' driver, which delays it by about 0.14 ns. The repair steps now keep 0.2 ns of hold on every input path with no driver (the repair margins of constraints/func.sdc, which sign-off and the views leave out). Your driver may therefore change an input as soon as the clock reaches the block's reference register, as the budget of 0 allows.

Chip-top budgets
~~~~~~~~~~~~~~~~

If you time the block through its timing model alone, read the chip-top SDC of the mode and corner that you time, vistula_pdcch_top_MODE_CORNER.sdc, with the model of that mode and corner. It names only the block's ports and the clocks on them, so it applies to a top whose ports are wired straight to the block's pins, and it names no pin inside the block. Each budget of the integration SDC counts from its clock's arrival at the block's reference register. The chip-top SDC moves it to the clock pin by that corner's arrival, taken without derates as the model has it, so an input delay grows by the arrival and an output delay shrinks by it. The header of each file gives the arrivals. They differ by 1.827 ns (3.196 ns at the slow corner, 1.369 ns at the fast one, base revision) between the corners for clk_core, so one SDC for both corners would be that far off at one of them, and a hold check at the fast corner with the slow corner's budgets would pass inputs that miss.

The chip-top SDC keeps the block's clocks, uncertainty, mode settings, loads, budgets and the exceptions between clocks, and sets propagated clocks (see Timing models). It leaves derates to you, because the model carries none. The reset ports keep their budget of 0 and lose their hold check, while their bound into the block's registers is held by the model's arcs.

``make check-views-read`` reads each chip-top SDC with the model of its own mode and corner, with the block as the one instance of a small top, and compares the slack of every port with its slack on the netlist and the extraction under the integration SDC, both without derates. In run R20 it compared 565 port slacks in each mode and corner of each revision. Inputs agree to within 1 ps in setup and 1 ps in hold, at both corners, in both modes and in both revisions, and outputs' setup to within 54 ps, with the model on the pessimistic side, because the writer builds each output's table from its driver alone. Hold at the outputs is not compared, as the model gives each output one delay. The block's derates take up to 0.650 ns of setup and 0.448 ns of hold slack from a port at the slow corner, and 0.264 and 0.190 ns at the fast one, which the model and these budgets leave to your own derates. Read on the fast model, the slow corner's functional SDC would put the hold of every input too high by the difference of the two corners' arrivals, 1.827 to 1.850 ns for clk_core and 1.996 to 2.029 ns for clk_reg (base and final).

Pins
----

Signal pins sit on the die edge, 1.00 x 0.20 um on Metal3 on the west and east edges and 0.20 x 1.00 um on Metal4 on the north and south edges. Positions are the pin centres along the edge, in um from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports (low end first)
     - Pins
     - Span
   * - west
     - Metal3
     - ``sf_subframe[3:0]``, ``sf_strobe``, ``rst_core_n``, ``clk_core``, ``sf_sfn[9:0]``
     - 17
     - y 162.54 to 519.96
   * - west
     - Metal3
     - ``demap_valid``, ``demap_ready``, ``demap_last``, ``demap_kind[1:0]``, ``demap_index[10:0]``, ``demap_data[63:0]``
     - 80
     - y 824.46 to 1,022.28
   * - east
     - Metal3
     - ``dci_valid``, ``dci_ready``, ``dci_last``, ``dci_data[63:0]``
     - 67
     - y 34.44 to 467.88
   * - east
     - Metal3
     - ``mtch_tvalid``, ``mtch_tready``, ``mtch_tlast``, ``mtch_tkeep[3:0]``, ``mtch_tdest[4:0]``, ``mtch_tuser[7:0]``, ``mtch_tdata[31:0]``
     - 52
     - y 825.30 to 1,021.44
   * - north
     - Metal4
     - ``tdec_valid``, ``tdec_ready``, ``tdec_first``, ``tdec_last``, ``rst_tdec_n``, ``clk_tdec``, ``tdec_data[31:0]``
     - 37
     - x 804.96 to 1,031.04
   * - south
     - Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``rst_reg_n``, ``clk_reg``, ``csr_irq``, then the AXI4-Lite channels AW, W, B, AR and R
     - 128
     - x 809.28 to 1,812.00

The bus bits of each group are placed from bit 0 upwards. The LEF gives the exact place of every pin. Each port's function is given in the interface specification (Vistula-PDCCH interface).

.. list-table:: Supply pins
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width
     - x of the straps' left edges
     - y
   * - VDD
     - TopMetal1
     - 22
     - 2.20 um
     - 68.98 to 1,748.98, every 80 um
     - 11.12 to 1,221.16
   * - VSS
     - TopMetal1
     - 23
     - 2.20 um
     - 28.98 to 1,788.98, every 80 um
     - 10.71 to 1,221.57

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 8.333 ns
     - main clock
   * - ``clk_reg``
     - 16.666 ns
     - divided by two from the source of clk_core outside the block, rising edges aligned with those of clk_core at the pins
   * - ``clk_tdec``
     - 10.0 ns
     - asynchronous to both

Every port budget is measured from the clock's arrival at the block's registers, not at its pin. Balance each clock pin of the block so that its registers see an edge together with your registers of the same clock, which means that the pin is reached earlier than your registers by the block's insertion delay. The insertion delay below is the midpoint of the model's minimum and maximum clock tree path. The minimum of clk_core is set by the SRAM clock pins, which lead the flops on purpose (see below), so do not balance to it.

.. list-table:: Insertion delay from the timing models, R20 (ns, midpoint and range, as make check-port-budgets reads them)
   :header-rows: 1

   * - Clock
     - Base, slow
     - Base, fast
     - Final, slow
     - Final, fast
   * - clk_core
     - 3.018 (2.267 to 3.769)
     - 1.318 (1.016 to 1.620)
     - 3.122 (2.558 to 3.686)
     - 1.348 (1.130 to 1.567)
   * - clk_reg
     - 3.505 (3.386 to 3.623)
     - 1.485 (1.440 to 1.529)
     - 3.566 (3.429 to 3.703)
     - 1.501 (1.443 to 1.558)
   * - clk_tdec
     - 1.148 (0.965 to 1.331)
     - 0.481 (0.414 to 0.548)
     - 1.079 (0.986 to 1.173)
     - 0.453 (0.407 to 0.499)

The models count from a pin with no driver. Inside the block, clk_reg's registers are balanced to clk_core's with the constraints' sg13g2_buf_4 at both clock pins. That buffer takes much longer to drive clk_core's 0.17 to 0.23 pF than clk_reg's 0.02 pF, which is why clk_reg's insertion delay from the pin is 0.44 to 0.49 ns (slow) and 0.15 to 0.17 ns (fast) longer than clk_core's.

.. list-table:: Clock pin capacitance from the timing models, R20 (pF)
   :header-rows: 1

   * - Clock
     - Base, slow
     - Base, fast
     - Final, slow
     - Final, fast
   * - clk_core
     - 0.2285
     - 0.1876
     - 0.2036
     - 0.1680
   * - clk_reg
     - 0.0152
     - 0.0146
     - 0.0166
     - 0.0156
   * - clk_tdec
     - 0.0212
     - 0.0217
     - 0.0218
     - 0.0222

Skew between clk_core and clk_reg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Paths between clk_core and clk_reg are timed with both edges aligned at the pins, so any skew between the two pins adds to them directly. A later clk_reg eats into the hold slack from clk_core to clk_reg and the setup slack from clk_reg to clk_core, and an earlier clk_reg eats into the other two. The worst slacks of those paths (build/REV/views/clock_crossings_CORNER.rpt) therefore bound the skew that you may leave between the two pins, and ``make check-views-read`` prints that window for each corner from the netlist, the extraction and the functional integration SDC. The slacks already contain the block's 250 ps setup and 50 ps hold uncertainty.

.. list-table:: Skew allowed at the pins, clk_reg against clk_core, R20 (ns)
   :header-rows: 1

   * - Revision and corner
     - clk_reg later by at most
     - clk_reg earlier by at most
   * - base, slow
     - 0.576
     - 1.248
   * - base, fast
     - 0.218
     - 0.402
   * - final, slow
     - 0.684
     - 1.059
   * - final, fast
     - 0.279
     - 0.341

The fast corner sets every limit, through the hold slacks in both directions. To serve both revisions, keep clk_reg between 0.341 ns earlier and 0.218 ns later than clk_core at the pins, which meets the 0.15 ns either way that the block is built for. In run R17 clk_reg could be only 0.054 ns (base) and 0.075 ns (final) later at the fast corner. The repair steps now time the paths between the two clocks with 0.2 ns more uncertainty each way (the repair margins of constraints/func.sdc), so they keep their slack under that skew. Like the models, these slacks are measured from pins with no driver.

Inside the block, the clk_reg registers' mean latency lies within 0.1 ns of the clk_core mean at both corners, with the constraints' drivers (``make check-clocks``, R20). The offset is -0.002 ns (slow) and +0.043 ns (fast) in the base revision, and +0.028 and +0.033 ns in the final one. The first ECO round sets the delay at clk_reg's port on the extraction of the routed design (flow/clock_balance.tcl). In run R15 that delay was set on placement estimates, and clk_reg ended 0.19 ns late.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins are driven about 0.7 ns ahead of the flops around them at the slow corner, because the SRAMs' data-in hold is 1.05 ns there. This is internal to the block and needs nothing from you, but it is why the model's minimum clock tree path of clk_core lies 0.75 ns (base) and 0.56 ns (final) below its midpoint at the slow corner. ``make check-clocks`` found the SRAM clocks 0.717 to 0.842 ns ahead in the base revision and 0.545 to 0.725 ns in the final one (R20, slow corner).

Port budgets
------------

The block leaves the budgets below to the logic outside it, against the clock at its registers. ``make check-port-budgets`` holds each port of the Liberty models to them: the model's setup at the pin plus the budget, the insertion delay and 250 ps uncertainty must fit the period, and so must the clock-to-output delay at 10 fF less the insertion delay, plus the budget and the uncertainty. Hold is judged with the minimum budget of 0 and 50 ps uncertainty. The slack columns give the worst port of each interface.

.. list-table:: Port budgets and the models' worst slack, R20 (ns)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Base setup, slow
     - Final setup, slow
     - Base hold, fast
     - Final hold, fast
   * - REG link inputs
     - clk_core
     - 3.3 in
     - 1.545
     - 1.630
     - 0.342
     - 0.365
   * - ``demap_ready``
     - clk_core
     - 3.3 out
     - 3.670
     - 3.781
     -
     -
   * - subframe strobe, ``sf_sfn``, ``sf_subframe``
     - clk_core
     - 4.5 in
     - 1.632
     - 1.651
     - 0.300
     - 0.370
   * - DCI link outputs
     - clk_core
     - 4.2 out
     - 0.684
     - 0.585
     -
     -
   * - ``dci_ready``
     - clk_core
     - 4.2 in
     - 2.053
     - 2.079
     - 0.439
     - 0.429
   * - MTCH stream outputs
     - clk_core
     - 3.8 out
     - 2.862
     - 2.966
     -
     -
   * - ``mtch_tready``
     - clk_core
     - 3.8 in
     - 2.639
     - 2.289
     - 0.399
     - 0.462
   * - MCH link inputs
     - clk_tdec
     - 4.0 in
     - 2.728
     - 2.733
     - 0.313
     - 0.334
   * - ``tdec_ready``
     - clk_tdec
     - 4.0 out
     - 4.650
     - 4.344
     -
     -
   * - register port inputs
     - clk_reg
     - 8.3 in
     - 2.822
     - 2.674
     - 0.422
     - 0.413
   * - register port outputs, ``csr_irq``
     - clk_reg
     - 8.3 out
     - 6.168
     - 6.260
     -
     -
   * - ``scan_in``, ``scan_out`` in the functional mode
     - chain clock
     - a quarter of its period, in and out
     - 4.239
     - 4.164
     - 0.429
     - 0.445
   * - ``rst_core_n``, ``rst_reg_n``, ``rst_tdec_n``
     - own clock
     - 0
     - 7.056
     - 6.716
     -
     -

The unread inputs (``csr_awaddr[1:0]``, ``csr_araddr[1:0]``, ``csr_wdata[31]``) and the constant outputs (``csr_bresp``, ``csr_rresp``, ``mtch_tuser[1:0]``) have no arcs. ``scan_en`` and ``test_mode`` must be held at 0 in the functional mode and have no budget there.

Resets
------

Each clock has its own active-low reset, ``rst_core_n``, ``rst_reg_n`` and ``rst_tdec_n``. You may assert a reset at any time, asynchronously, for at least 8 clk_core cycles. Every clock must run while a reset is asserted and for 8 cycles of the slowest clock after its release. Power-on reset asserts all three together.

A reset of clk_core or clk_reg is first taken into the other of these two domains, which stops reading the resetting domain before its registers are cleared. It therefore takes effect at most 8 clk_core cycles after its port falls. ``rst_tdec_n`` takes effect at once. A domain leaves reset 2 edges of its own clock after its port rises, and the first transfer may happen on the third edge. From the moment a reset takes effect until then, every valid and ready output of that domain's ports is low, so no port accepts a transfer while the logic behind it is in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Both REG banks, the DCI queue and the stored PBCH frames are cleared, and ``dci_valid`` falls even in mid-message. The MCH FIFO is emptied on both sides, and ``tdec_ready`` stays low until both sides are out of reset. The first MTCH beat after the release is an abort beat. The counters and STATUS are cleared, and registers keep their values.
   * - ``rst_reg_n``
     - The configuration registers and IRQ_ENABLE return to their reset values, the interrupt status is cleared, ``csr_irq`` falls and a register transfer in progress is lost. The core keeps working, and strobes from just after ``rst_reg_n`` falls take the reset values of the configuration until software writes the registers again. The counters and STATUS keep the core's values, which reads return again a few clk_reg cycles after the release. Events raised meanwhile are reported after the release.
   * - ``rst_tdec_n``
     - The MCH FIFO is emptied on both sides and ``tdec_ready`` stays low until both sides are out of reset. Up to 4 more beats leave on the MTCH stream, and an SDU still open after them ends with an abort beat. PDCCH and PBCH work goes on.

The interface specification (Vistula-PDCCH interface, section Clocks and resets) gives every case in full.

Scan
----

The block has full scan in eight chains, each in one clock domain, with no lockup latch. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains, R20 (flops)
   :header-rows: 1

   * - Chains
     - Clock
     - Base
     - Final
   * - 0 to 5
     - clk_core
     - 860 or 861 each
     - 957 or 958 each
   * - 6
     - clk_reg
     - 338
     - 639
   * - 7
     - clk_tdec
     - 569
     - 569

To shift, set ``scan_en`` and ``test_mode`` to 1 and drive all three clocks from their pins at 25 MHz (40 ns). ``scan_en`` selects the chains and opens every clock gate through its test pin. ``test_mode`` bypasses the reset synchronizers, so each reset port reaches its flops directly and must be held inactive through a shift. The shift mode's SDC gives every scan and functional port a quarter of the shift period (10 ns) on the tester's side, in and out. ``make check-scan`` shifts a pattern through every chain of the final database by simulation. It passes on both revisions in run R20, with every scan flop on a chain (6,068 in the base revision, 6,951 in the final one). The spare flops, 78 in the base revision and 76 in the final one, are on no chain and are counted apart. Release 1.0 had 6,099 and 6,982 scan flops (R17). In run R15 the check failed, because 24 (base) and 25 (final) scan flops that placement sized to drive 2 were left off the chains. The stitch step now takes scan flops of every drive. In the functional mode both pins must be held at 0.

Power
-----

The block's grid has Metal1 rails, horizontal Metal5 straps (1.6 um, every 45.36 um, each centred between two rows' rails) and the vertical TopMetal1 straps of the supply pins, in VDD and VSS pairs every 80 um. The SRAMs' supply pins are crossed by Metal5 stripes every 28 um, joined to TopMetal1. You join the TopMetal1 straps from your TopMetal2 grid. Feed every strap, with vias along its length, so that the block's drop is what its sign-off measured.

The block keeps its static IR drop within 3% of the supply on each rail at the workload's power, and both revisions passed sign-off's static IR check on that limit in run R20, with ideal supplies at the TopMetal1 pins. The worst rail is VDD in both, with 0.809 mV (0.067% of 1.2 V, base) and 0.815 mV (0.068%, final), from the static analysis of the sign-off run's own output. Release 1.0 gave 0.099% and 0.071% (R17). Your grid's drop adds to this, so your own budget for the supply at the block's pins must leave room for the block's 3%.

.. list-table:: Power of each revision
   :header-rows: 1

   * - Figure
     - Revision
     - Value
     - Conditions
     - Run
   * - workload power
     - base
     - 14.50 mW
     - sign-off's power check: final netlist with its extracted parasitics, the bench's workload run at 120 MHz
     - R20
   * - workload power
     - final
     - 14.75 mW
     - as for the base revision
     - R20
   * - idle power, standard cells
     - base
     - 1.601 mW, 13.9% of the workload's 11.553 mW
     - ``make check-idle-power``: idle and workload runs of the bench on the routed netlist, typical corner, extracted parasitics, standard cells only, every pin annotated from the runs, decap and spare cells included
     - R20
   * - idle power, standard cells
     - final
     - 1.680 mW, 14.2% of the workload's 11.803 mW
     - as for the base revision
     - R20

The idle figures assume that every reset is released. A held ``rst_tdec_n`` or register-domain reset keeps some root gates open (doc/plan.rst, Clock gating).

Decap
~~~~~

The kit's decap cells (sg13g2_decap_8 and sg13g2_decap_4) fill the rows where they fit, and plain fill the rest, in the route stage's fill and in every refill of the antenna and ECO rounds, so each database carries its decap to the end. ``make report-decap`` counts them per region of the floorplan in the final database and gives their gate-oxide capacitance from the kit's device parameters.

.. list-table:: Decap in the final databases, R20 (make report-decap)
   :header-rows: 1

   * - Region
     - Base, cells
     - Base, pF
     - Final, cells
     - Final, pF
   * - ACS strip
     - 8,206
     - 346.7
     - 7,265
     - 302.6
   * - C1
     - 12,103
     - 541.7
     - 8,925
     - 383.7
   * - lower gap
     - 519
     - 21.2
     - 536
     - 22.0
   * - north gap
     - 1,118
     - 49.1
     - 760
     - 31.8
   * - row-2 gap
     - 3,117
     - 148.3
     - 3,131
     - 149.0
   * - south-east
     - 11,648
     - 505.8
     - 7,860
     - 325.5
   * - outside the regions
     - 0
     - 0.0
     - 0
     - 0.0
   * - total
     - 36,711
     - 1612.7
     - 28,477
     - 1214.6

Plain fill takes 19,082 cells in the base revision and 20,740 in the final one. The idle figures above count the decap's leakage, and ``make check-idle-power`` passes on both revisions with 13.9% (base) and 14.2% (final) against the limit of 15% (R20).

Final revision as a drop-in
---------------------------

``make check-lef-pins`` compares the two revisions' abstracts and finds the same outline (SIZE 1836.48 BY 1232.28) and all 383 PIN sections identical, the supply pins included (R20's abstracts). You can therefore swap the final revision into the base revision's place without moving a wire. The comparison leaves the antenna statements out, and they differ on 861 pin statements, because the cells and wires behind the pins differ, so check antennas with the LEF of the revision that you build. Its timing is not the same either. Read its own models and SDC, and balance its clocks to its own insertion delays. At the slow corner its clk_core insertion delay is 0.10 ns longer (3.122 against 3.018 ns) and its clk_reg 0.06 ns longer (3.566 against 3.505 ns). The base revision's skew allowance between clk_core and clk_reg is the tighter one (0.218 ns later at the fast corner), and the other revision's covers it.

Checks of the views
-------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it checks
     - Result
   * - ``make check-lef-pins``
     - outline and PIN sections of the two abstracts, compared as the database pin comparison does
     - pass, 383 pins identical (R20's abstracts)
   * - ``make REV=base check-port-budgets`` (and final)
     - every port of both models against its budget, as above
     - pass, 564 checks on 70 port classes at each corner of each revision (R20)
   * - ``make REV=base check-views-read`` (and final)
     - the LEF read by OpenROAD, with the antenna area of every signal pin; each Liberty model read by OpenSTA and Yosys; each integration SDC read by OpenSTA with the netlist and each corner's extraction, its worst slacks against those of the session that wrote the model of that mode and corner; each chip-top SDC read with the model of its own mode and corner, every port's slack against the netlist's (see Chip-top budgets); and it prints the hold of every input and the skew window of clk_core and clk_reg
     - pass on both revisions (R20): no reader gives a warning or error, every signal pin carries its antenna area (381 pins), and every model agrees with the netlist as above
   * - ``make check-lef-pins-bad``, ``check-port-budgets-bad``, ``check-views-read-bad``
     - each check on a broken copy: dci_valid moved to Metal4, a setup of 6 ns on demap_data[0], clk_core on Metal9
     - each fails on the broken item, as it must (R11)
   * - ``make REV=base check-views-read-bad-antenna``, ``check-views-read-bad-corner``
     - the views check on a copy of the abstract without its antenna statements, and on a copy whose fast functional chip-top SDC is the slow one
     - each fails on the broken item, on copies of the R20 views of both revisions: the 212 inputs without ANTENNAGATEAREA and the 169 outputs without ANTENNADIFFAREA, and the fast corner's input hold 1.996 ns (base) and 2.030 ns (final) too high

A warning that a reader prints fails ``make check-views-read`` unless the check's own list names it with a reason. The list is empty, because no reader prints a warning on these views.

Open items
----------

- The timing models leave out the block's derates and uncertainty, give each output the delay of its longest path, and have no power data.
- The integration SDC names register pins inside the block, so it applies with the netlist. The chip-top SDCs apply with a timing model alone, one for each mode and corner.
- The metal areas at the pins leave out the router's small patches and assume each layer's default width. A checker that does not read ``ANTENNAPARTIALMETALAREA`` misses the block's own wire on the pin's net (see Antennas at the pins).
- All views here come from the R20 databases. They will be built again with any new layout, and every figure above changes with them.
