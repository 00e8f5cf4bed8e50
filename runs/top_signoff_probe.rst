First sign-off checks of the top
================================

These runs were ``signoff run signoff/fsync_top.toml --only`` on every check
but the function checks and drc, on 5 cores, in a clean clone of commit
``9bc161b``, and then on the checks that had failed after each fix. They
were the first runs of the top's logic and layout checks together.

First run
---------

.. code-block:: text

   FAIL  structure    2 of 6 items passed, 5 s
           fail latch: 32 latches not listed under [[allow]] what = "latch"
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (dsc_clk_port)
           fail unread_input: 4 unread inputs not listed: apb_pwdata[28] ... apb_pwdata[31]
           fail drivers: 1 nets with drivers that can fight: dsc_clk
   FAIL  crossings    1 of 2 items passed, 13 s
           fail unlisted/func: 404 crossings with no [[crossing]] entry
   FAIL  equiv        4 of 7 items passed, 194 s
           fail macros: 24 of 1108 macro inputs differ from the synthesised netlist: u_part3/scan_in[0] ...
   ERROR power        0 of 1 items passed, 156 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL (18 errors)
   ERROR lvs          13 of 14 items passed, 337 s
           error inside/fsync_part: nothing shows that this macro is clean
   SIGNOFF FAIL fsync_top (not signed off): 15 passed; failed: equiv, rtl, structure, crossings, power, ir, lvs

Causes and fixes
----------------

* The flow gave the forwarded clock's port buffer an output net under a new
  name and left the port's own name on the gate's output net. A netlist
  written from the layout joins a net of the port's name to the port, so the
  gate and the buffer both drove ``dsc_clk`` and the buffer fed itself. No
  descriptor then left the final netlist, which failed the workload behind
  power and drop. The gate's net is now renamed before the port gets a net of
  its own name.
* The top put a lockup latch between each partition's scan output and the
  next partition's scan input, so 24 partition pins were no longer wired as
  in the RTL. Each partition chain now ends on its own lockup latch, and the
  top joins the partitions' scan pins directly.
* The top's configuration now lists the crossings between pclk and the core
  family: the two raw resets, seven synchronized single bits, the
  configuration holding register and the counter snapshot as qualified data,
  and ``TS_PRESET`` as static, and the four APB data bits that no register
  has.
* lvs needs the partition's own whole sign-off on the same GDS, which the
  final runs give.

After the fixes
---------------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 5 s
   PASS  crossings    7 of 7 items passed, 8 s
   PASS  rtl          7 of 7 items passed, 35 s
   PASS  power        4 of 4 items passed, 193 s
   PASS  ir           2 of 2 items passed, 254 s
   PASS  slack        45 of 45 items passed, 57 s
   figures: power_mw=4.3412 setup_slack_ns=1.18 hold_slack_ns=0.10474

The top's power here leaves out the partitions, which the final run takes
from the partition's own sign-off.
