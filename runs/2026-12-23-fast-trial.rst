2026-12-23-fast-trial: release 1.3's sources at 625 ps in the square slot
==========================================================================

The trial (``make fast-trial`` on commit 9829146, 8 threads, under 4 minutes to the placed design) synthesized
release 1.3's patched sources, unchanged, for 625 ps with the release settings and placed them with release 2.0's
floorplan, scan, clock-gate and repair scripts, OCV and uncertainty. The same build was then taken through the
clock tree, routing, the timing ECO, the skew and flavour stages (``make fast-flavours FAST_BUILD=build/fast-trial
FAST_RTL_PATCH=``), so that the table by unit could be read after the tree as well. Its placement picture is
``pictures/2026-12-23-fast-trial-placement.png``.

Synthesis gave 86,869 cells (release 2.0: 87,658 at 680 ps) and 13,657 registers, and put the worst estimated
path on ``out_tvalid``. The floorplan stage gave a starting utilization of 66.93%, within release 2.0's band.

What failed first
-----------------

The first synthesis of the trial read no clock. The grade's constraints in ``constraints/fast/`` source the
shared files beside them, and synthesis reads only the folder of the file that it is given: it skipped the shared
file with a warning and built the design for area (74,910 cells). Synthesis now also reads ``constraints/``.

The macro paths, first
----------------------

The review names the ``bist`` path into the forward-FFT store as the grade's bound, so it was judged first, by
``check-macro-slack-bist`` with the grade's constraints.

==================================== ================== ==================
Macro paths at SS, 30 ps floor       ``func``           ``bist``
==================================== ================== ==================
placed, ideal clocks, estimated wires +46.6 ps (pass)    +18.8 ps (FAIL)
routed, flow parasitics (flavours)   +78.4 ps (pass)    +78.4 ps (pass)
==================================== ================== ==================

The placed ``bist`` miss is into lane 0's ``u_ref_store.g_macro[1]`` write enable, from the collar's select
register through a chain of eleven repair buffers (select drives every test multiplexer of its collar)::

    g_lane[0].u_lane.u_ref_store.g_macro[1].u_collar.select_q$_SDFF_PP0_/QN   64.61   64.61
    _096661_/Y (AO32x1_ASAP7_75t_R)                                           79.28  535.63
    .../u_macro/we_in (fakeram7_2048x39)                                       0.57  536.21
    library setup time -50.00, uncertainty -20.00, slack 18.79

With ideal clocks the macro's clock carries none of its tree, and the chain was rebuilt by the later repairs: the
routed trial keeps 78.4 ps on every macro in both modes, and the forward-FFT store's inputs keep more than that.
The collars and macro paths are therefore left as they are, as the specification asks. Sign-off's extracted
figure is the one that counts, on the run of record.

The logic paths
---------------

Each table lists, by unit, the worst setup path at SS in ``func``, its logic depth (cells, buffers included),
and the count of endpoints under 0 ps and under 20 ps (``scripts/unit_paths.tcl`` and
``scripts/unit_paths.py``). Units with no endpoint under 20 ps are left out.

Placed, ideal clocks (setup -1.7 ps, TNS -4.1 ps, SLVT 23.3%)::

    unit                                  worst ps depth    < 0   < 20
    u_ifft                                    -1.7    23      3     46  rounded_real/imag <- common_carry_q
    u_voxel_out                               -1.0     5      1    149  output and skid registers <- out_tready
    u_fft                                      0.0    15      0     24  write_real_q <- butterfly sum/difference
    lane 0 u_receive_rotator                  12.2    16      0      7
    lane 1 u_reference_rotator                12.3    17      0      5
    lane 1 u_receive_rotator                  16.3    18      0      5
    u_match                                   17.1    17      0      2
    lane 0 u_reference_rotator                17.1    18      0      3
    lane 1 u_receive_phase                    19.4    16      0      1

After the clock tree (setup -57.2 ps, TNS -5,508 ps, SLVT 20.6%)::

    unit                                  worst ps depth    < 0   < 20
    u_voxel_out                              -56.6     5    151    151  skid_data <- out_tready
    u_fft                                      2.8    21      0     51  second cmul out_real <- sum_high_q
    lane 0 u_reference_rotator                 9.7    15      0     34
    lane 1 u_reference_rotator                 9.7    16      0     26
    lane 1 u_receive_rotator                  10.0    19      0     22
    lane 0 u_receive_rotator                  10.1    16      0     30
    u_match                                   12.8    20      0     10
    u_ifft                                    16.0    20      0      4
    (eight more units with one endpoint each between 14.9 and 18.7 ps)

Routed, after the timing ECO, skew and flavour stages (setup -46.4 ps, TNS -3,693 ps, SLVT 20.1%)::

    unit                                  worst ps depth    < 0   < 20
    u_voxel_out                              -46.4     4    151    151  line_sent_pulse, skid and output registers <- out_tready
    ports                                     -0.1     2      1     74  out_tdata <- output registers
    u_fft                                      7.1    22      0     15
    u_match                                    9.1    17      0      6
    (four more units with one endpoint each between 14.5 and 18.7 ps)

Diagnosis
---------

Every failing endpoint after the tree starts at ``out_tready``. The port's budget leaves 185 ps inside the block,
and the paths still pass the port buffer, repair buffers and up to four gates before the output and skid
registers, as in release 2.0; the skew stage's later clock on the skid registers, which closed release 2.0 by
2.7 ps, takes the output side with it here (``out_tdata`` at -0.1 ps). No logic unit fails after the tree. The
forward FFT's complex multipliers are the thinnest logic (+2.8 ps after the tree, +7.1 ps routed), then the
matching multiplier and the four rotators (about +10 ps after the tree). The inverse FFT's combine stage, worst at
placement, keeps +16 ps after the tree.

Decision
--------

The fifth RTL patch re-times the voxel output stage at its cause: ``out_tready`` reaches every output and skid
register through its fanout buffers and one gate, with the other terms of each enable one cycle ahead and the
reset off the ready path. The forward FFT's complex multipliers are re-timed as well, since they keep under 10 ps
after the tree. Placed timing at SS is already within 5% of 625 ps (-1.7 ps), so no further trial placement was
made before the patch.

Not done
--------

The trial was not signed off, and its figures are the flow's own, with the flow's parasitics. Hold at FF was not
judged beyond the flow's figures (+2.0 ps routed).
