Read-back of the top's views
============================

The SoC will time ``fsync_top`` by its LEF abstract and its Liberty views.
This run reads those views back as the SoC would and compares each port
group's worst setup and hold slack with flat timing of the routed top over
the four partitions. A view that reads more than 20 ps better than flat
timing at any group is a fault in how the views are written.

It ran as ``make view-check view-check-case`` in the clone of the release
run at commit ``7442fee`` (:doc:`release_signoff`), after ``make signoff``
had passed there, on that run's layouts and sign-off's own extraction.

Method
------

Two sessions run for each of the slow and the fast corner, with one corner
loaded:

* flat: OpenSTA links the top's routed netlist over four copies of the
  partition's, reads sign-off's parasitics of both levels, and takes the
  top's functional constraints without their port budgets;
* view: OpenROAD reads the technology LEF, the top's LEF abstract and the
  corner's Liberty view, and links a wrapper with one instance of
  ``fsync_top``.

The interface budgets count from the mean clock arrival at the block's
registers. The flat session measures that mean for each clock, over the
registers of both levels, and both sessions then set the same budgets at
the pins, each moved by that latency. Both sessions drive the inputs with
``sg13g2_buf_4``, load the outputs with 10 fF, and apply the 5% derates and
the uncertainties of the block's constraints. The view session reads the
clocks as propagated, defines ``dsc_clk`` at its pin with the arrival that
the flat session measured there, and adds the multicycle paths and the
``pclk`` bound that the integration notes give the SoC. The scripts are in
``scripts/view_check/``.

========== ============= ============= ==================================
clock      slow (ns)     fast (ns)     counted from
========== ============= ============= ==================================
clk_core   3.599         1.527         mean over the root's registers
(gated)    3.600         1.569         mean over the scan registers
clk_d4     3.651         1.600         mean over the sample registers
pclk       1.901         0.820         mean over the register file
dsc_clk    4.209-4.695   1.704-1.909   early and late arrival at its pin
========== ============= ============= ==================================

Result
------

Worst slack of each group in ns. A star marks a row where the view reads
more than 20 ps better than flat timing.

========== ====== ========= ========= ========= =========
group      check  slow flat slow view fast flat fast view
========== ====== ========= ========= ========= =========
div_sync   setup  2.836     2.839     4.163     4.165    
           hold   1.242     1.237     0.379     0.377    
scan_in    setup  0.898     0.894     3.925     3.920    
           hold   0.537     0.540     0.225     0.221    
scan_out   setup  4.650     4.639     5.668     5.665    
           hold   0.720     0.723     0.189     0.191    
smp0       setup  13.809    13.502    17.402    17.305   
           hold   4.421     4.535*    1.891     1.937*   
smp1       setup  13.611    13.374    17.389    17.306   
           hold   4.673     4.795*    2.007     2.054*   
smp2       setup  13.557    13.228    17.258    17.147   
           hold   4.568     4.677*    1.960     2.003*   
smp3       setup  13.058    12.750    17.031    16.926   
           hold   5.046     5.168*    2.187     2.231*   
dsc_ready  setup  4.629     4.562     7.467     7.435    
           hold   1.369     1.295     0.425     0.388    
dsc_out    setup  6.995     6.916     8.320     8.282    
           hold   0.434     0.366     0.241     0.209    
apb_in     setup  6.470     6.470     8.445     8.448    
           hold   0.606     0.606     0.192     0.190    
apb_out    setup  8.311     8.307     9.178     9.175    
           hold   0.694     0.699     0.220     0.223    
========== ====== ========= ========= ========= =========

No group outside the sample inputs reads more than 5 ps better than flat
timing. Some read worse (the descriptor port by up to 80 ps, through the arrival of
``dsc_clk`` that the view cannot carry). At the sample inputs setup reads
83 to 329 ps worse and hold 43 to 122 ps better, so ``make view-check``
fails on the eight sample hold rows.

Fixes
-----

The first read-back, on the layout of the counted run at dcdfaf1, showed
three faults. The table gives the slow corner's figures at a few groups, in
ns, as the view's slack minus flat timing's (positive reads better). The
first three rows are on the layout of dcdfaf1, the last on the top laid out
again against the new partition views.

=================================== ======= ======= ======== =========
views and reading                   apb_out dsc_out scan_out smp0
                                    setup   setup   hold     hold
=================================== ======= ======= ======== =========
first views, ideal clocks           +2.171  +4.015  -3.135   +3.682
first views, propagated clocks      +0.302  +0.424  +0.091   +0.085
kit's vias and corner capacitance,  -0.004  -0.124  +0.049   +0.067
propagated clocks and 5% derates
OpenROAD's extraction, relaid top   -0.004  -0.080  +0.003   +0.115
=================================== ======= ======= ======== =========

* With ideal clocks the timer takes the view's internal clock latency off
  the capture edge, although every arc already holds it, so inputs read
  about one insertion delay short in setup and long in hold. The read-back
  and the integration notes use propagated clocks.
* The views were timed on the layout tool's own extraction, read after the
  platform's wire models had set every via to 2 ohms (a tenth of the kit's
  technology LEF), with one capacitance for every corner. Output arcs came
  out up to 0.42 ns fast. Writing the views from a new extraction with the
  kit's cut resistances and the corner's capacitance (x1.12 slow, x0.88
  fast) took the APB and descriptor groups to within 40 ps.
* That extraction still differed from sign-off's. The views are now timed
  on OpenROAD's extraction of the routed DEF with the kit's rules, one copy
  a corner (``flow/extract.tcl``), and no top-only group reads more than
  5 ps better. The partition's views changed with it, and the top was laid
  out again against them.
* Writing the views with the port drivers in the constraints gave the same
  Liberty as without them, so the driver is not counted into the arcs.

Open
----

Each sample port drives about 3 mm of wire to four or five delay cells that
hold repair placed above the partitions, and from there on to the partition
pin. The view holds that wire's delay as seen from an ideal source and a
lumped pin capacitance of 0.25 to 0.66 pF, while flat timing drives the
distributed line from ``sg13g2_buf_4``. The view therefore reads the sample
inputs slower than flat timing, which is pessimistic for setup and
optimistic for hold. No way of writing the view was found that carries the
line. The lasting fix is in the layout: keep the sample inputs' hold delay
inside the partition, so that the top's sample nets stay 20 um long. Until
then the integration notes ask for 0.15 ns of extra hold margin on the
sample inputs when they are timed against the view. Sample hold has 1.89 ns
to spare at the fast corner in flat timing.

Not compared: shift mode, for which no view is written; ``rst_n`` and
``presetn``, which only a maximum delay bounds; ``test_mode``, held by case
analysis.

Bad inputs
----------

``make view-check-case`` takes 50 ps off every hold table of the fast view.
The comparison then fails, with ``div_sync`` and APB input hold reading 48 ps
better than flat timing, where the true view agrees within 5 ps. It also
fails on a flat result that lacks the APB output hold row.
