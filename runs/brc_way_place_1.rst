brc_way placement, run 1
========================

This is the first placement of the way partition at full size, on the designed
floorplan, with the 952 ps clock. It was run with ``make -f flow/way.mk way-place``
(NUM_CORES 8) on the way RTL of commit c9092f1, with scan swapped in at the
floorplan and stitched after global placement. The placed database is
``build/brc_way/results/asap7/brc_way/base/3_place.odb`` and the timing report
is ``3_place_ss.rpt`` under ``build/brc_way/reports/asap7/brc_way/base/``.

Timing is at SS (0.63 V, 100 C) with 5% derates on cells and nets, 10% on the
SRAM, 30 ps setup uncertainty, ideal clocks and placement parasitics. The SRAM
has a typical view only, so every SRAM path figure is an estimate.

Results
-------

=====================================  ====================  ==========================
figure                                 target                run 1
=====================================  ====================  ==========================
setup WNS at SS, func mode             >= -48 ps             +43.5 ps
setup TNS at SS, func mode             0                     0
setup WNS at SS, flow SDC              (not judged)          +24.8 ps
hold WNS at FF, ideal clocks           (after the tree)      -9.8 ps, not yet repaired
synthesised cells and area                                   22,468 cells, 2,837 um2
placed cells and area (no taps)                              22,335 cells, 3,073 um2
flops, clock gates                                           3,029 SDFHx1, 37 ICGx1
SRAM area                                                    6 x 16.72 x 84 = 8,427 um2
die                                                          170.532 x 128.52 um
core                                                         168.372 x 126.36 um, 21,276 um2
utilisation at synthesis, placed       53%                   52.9%, 54.4%
SLVT share                             at most 35%           0 cells
padding violations                     0                     0 (5,765 padded cells)
=====================================  ====================  ==========================

Run time: synthesis 61 s (Yosys 40 s), floorplan 50 s, placement 180 s (global
placement 92 s, resizing 39 s, detailed placement 46 s).

The floorplan check (``scripts/check_floorplan.py``) passed all six items:
utilisation, keep-outs, pin sides, SRAM orientation with 20 um channels, eight
chains of 378 or 379 flops, and routing layers. ``count_rules.py`` counted zero
padding faults and DPL reported ``Found 0 edge spacing violations and 0 padding
violations``. Every supply pin is connected and ``check_power_grid`` found both
nets whole.

Worst paths
-----------

Logic levels count the cells between the launching flop and the endpoint,
buffers included.

=================================  ==============================  ======  ========  ========
group                              worst endpoint (start)          levels  arrival   slack
=================================  ==============================  ======  ========  ========
cycle 4, hash to SRAM address      u_bank0_pos0 addr_in[5]         11      828.5     +43.5
                                   (c3_key[14])
R9, valid and age read registers   c5_age[1] (c4_index[1])         11      746.8     +151.2
R10, cycle 6 flag registers        c6_hit (c5_syndrome[1][1])      11      777.3     +113.5
R10, valid and age D pins          u_state.age[819] (c4_index[0])  11      734.9     +163.1
R10, cycle 7 updates only          valid_q[14] (c6_index[6])       10      622.2     +275.8
R10, state clock gate enables      g_group[28] ENA (c4_index[8])   7       640.4     +242.2
=================================  ==============================  ======  ========  ========

The worst path of the partition is the seeded hash, seven XNOR levels deep,
into the SRAM address::

     8  117.73  117.73 ^ c3_key[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     5  120.39  238.12 v _20862_/Y (INVx1_ASAP7_75t_L)
     1  103.32  341.44 v _36923_/Y (OA211x2_ASAP7_75t_L)
     ...           seven XNOR2x2 stages
     3   81.48  690.43 v _37100_/Y (XNOR2x2_ASAP7_75t_L)
     3  113.10  803.53 v place3027/Y (BUFx5_ASAP7_75t_L)
        24.97  828.50 v u_bank0_pos0.u_ram/addr_in[5] (fakeram_256x128)
       -50.00  872.00   library setup time
                43.50   slack (MET)

The R9 read (cycle 5) is a 512-to-1 selection of valid and age by the
registered index, and its slowest part is the index fan-out::

    32   60.53  171.44 v _23546_/Y (INVx4_ASAP7_75t_L)
    47   68.48  239.92 v place4283/Y (BUFx10_ASAP7_75t_L)
    29  115.92  355.84 v place4280/Y (BUFx2_ASAP7_75t_L)
     1   84.20  440.03 v _33310_/Y (OA211x2_ASAP7_75t_L)
     ...           OR3, AND3, OA21, OR4, OR5, OR4
     1   45.98  746.80 v _33980_/Y (OA211x2_ASAP7_75t_L)
               151.20   slack (MET)

The R10 flag path (cycle 6) runs from a registered syndrome through the
correction decode, the key compare and its OR tree::

    15  116.34  116.34 v c5_syndrome[1][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     9   81.17  272.44 ^ _30706_/Y (AND3x1_ASAP7_75t_L)
     2   54.19  342.81 v _31242_/Y (XOR2x2_ASAP7_75t_L)
     1   76.97  472.74 v _31260_/Y (OR4x1_ASAP7_75t_L)
     1  108.77  581.51 v _31292_/Y (OR5x1_ASAP7_75t_L)
     ...           OR5, OR5, NOR2
     1   45.86  776.80 ^ _32056_/Y (AND4x2_ASAP7_75t_L)
               113.50   slack (MET)

The worst path into the valid and age flops is the cycle 5 WRITE from the
registered index, not the cycle 7 hit or invalidate. With ideal clocks both
findings are closed at placement: R9 by 151 ps and R10 by 113 ps or more on
every endpoint named.

Notes
-----

- The address path has 43.5 ps with ideal clocks. The plan clocks the SRAMs
  ahead of their registers to meet the 50 ps SRAM hold, and that advance comes
  out of this path, so an advance of more than about 40 ps leaves it negative
  until repair works on it. There is room: ``_20862_`` is an INVx1 driving 18 fF
  at 186 ps of slew, which also costs the next OA211 about 80 ps. Placement
  runs no setup repair, so this stays for the repair after the clock tree.
- The flow SDC leaves ``scan_en`` and ``test_mode`` free. Its worst path runs
  from the ``test_mode`` port (571 ps input delay) through the reset bypass to
  the synchronous reset of the state flops, +24.8 ps. Both sign-off modes hold
  ``test_mode`` by case analysis, so this path is never judged, but the flow
  buffers and repairs it as if it were.
- Synthesis maps to LVT alone, and no setup repair so far has needed SLVT.
- The global placer does not see the per-master padding (its uniform density
  stayed at 0.33 with and without it). Detailed placement applies it.
- Cells gather under the centre at the 0.62 target density. The channel of
  position 1 is full and those of positions 0 and 2 are nearly empty. Nothing
  was routed, so congestion at the channel mouths is unchecked.
- Commit c9092f1 rewrote the hash matrices and way seeds as flat vectors. The
  stage stamps saw the changed packages and rebuilt every stage, and the
  figures above came out unchanged (22,468 cells and 2,837 um2 at synthesis).
- ``signoff run signoff/brc_way.toml --early`` on the placed database passed
  lock, placement (taps), constrained and exceptions, and failed sdc in both
  modes only because the configuration has no ``[[timing.port]]`` entry for the
  partition's ports::

    fail input_delay/func: req_flush, req_inj_bit[0], req_inj_bit[1] and 390 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.571] ns as written at SS)

Not checked here: global routing, the clock tree, hold repair, the shift mode's
timing, and IR drop.
