==========
RTL freeze
==========

The RTL is frozen at commit 23a61e3. The runs that called for the last
changes:

=======  ===================================================  =====================================
Commit   Change                                               Report line that called for it
=======  ===================================================  =====================================
779b628  filter weights chosen in the stream stage and        trial 1, ``filter_phase[1]`` to
         registered                                           ``u_filter.partial[1][25]``, slack
                                                              -0.594 ns
23a61e3  shared second output stage; ring shift stage         trial 1, 64.3% utilization at global
         behind clock gates                                   placement against 62% in a die of at
                                                              most 7.0 mm2
=======  ===================================================  =====================================

After the freeze the outline is fixed (the Floorplan section of the
combiner specification gives it), and an RTL change needs a reason from a
report, a review or a failing test. Changes to the layout scripts after the
freeze (scan_out gated by scan_mode in the stitching, tree net names) do not
touch the RTL; the equivalence check covers them with scan_en held at 0.
