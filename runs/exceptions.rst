Timing exceptions of the base
=============================

The block's constraints hold eight timing exceptions, all in ``constraints/haboob.sdc``, which
both mode files source. They come in pairs. Each pair is a ``set_max_delay 1000
-ignore_clock_latency`` and a ``set_false_path -hold`` on the same objects, for the asynchronous
reset pins and for the paths into the clock crossings. Every exception applies in both modes,
func and shift, and only the case settings differ between them. There are no multicycle paths,
minimum delays, clock groups or disabled arcs.

Run: ``make exception-table`` at commit a91edc5 on
``build/flow/results/asap7/haboob/base/6_final.odb``, the base on the bump grid built at commit
6d0d97d, which signed off, and once more with ``EXCEPTION_MODES=flow`` for the layout constraints.
The release run (commit cfae95d) made the func and shift tables again on its rebuilt base and gave
the same counts.
The script ``scripts/exceptions.tcl`` reads the database with the SS Liberty and one mode's
constraints. It records each exception as the constraints are read, with its evaluated objects and
its line, and then lists the timing paths that the exception's own ``-from``, ``-through`` and
``-to`` select. An endpoint counts once for each exception that reaches it. A hold cut leaves no
hold path to list, so its endpoints are taken from the setup paths of the same selection, which
the paired bound keeps timed, and the script reports that no hold path is left there. Parasitics
are not read, because which endpoints an exception reaches does not depend on delays. The logs and
one table for each mode (``exceptions_func.tsv``, ``exceptions_shift.tsv``) stay in
``build/checks/reports``.

Exceptions
----------

The counts are timed endpoints (register D and SI pins, macro inputs, output ports and the other
pins where the timer ends a path) that each exception covers in the routed base.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 8 8 28

   * - line
     - exception
     - modes
     - func
     - shift
     - reason
   * - 85
     - ``set_max_delay 1000 -ignore_clock_latency -from {core_rst_n ring_rst_n}``
     - both
     - 6
     - 4,153
     - The reset pins are asynchronous. In func they reach only the first stage of each reset
       synchroniser, and in shift the scan_mode bypass passes them to every synchronous reset.
       Each path is bounded from the pin.
   * - 86
     - ``set_false_path -hold -from {core_rst_n ring_rst_n}``
     - both
     - 6
     - 4,153
     - No hold check on an asynchronous pin.
   * - 92
     - ``set_max_delay 1000 -ignore_clock_latency -to [get_pins *_sync.meta*/D]``
     - both
     - 4
     - 4
     - Request and acknowledge cross into the first stage of a two-flop synchroniser. The paths
       are asynchronous and are bounded to about one core period.
   * - 93
     - ``set_false_path -hold -to [get_pins *_sync.meta*/D]``
     - both
     - 4
     - 4
     - The same paths take no hold check.
   * - 98
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_cells *commit_data*] -to core_clk``
     - both
     - 128
     - 128
     - The commit word is held stable while its request is high and is taken only after the
       synchronised request, so it is bounded like the request.
   * - 99
     - ``set_false_path -hold -from [get_cells *commit_data*] -to core_clk``
     - both
     - 128
     - 128
     - The same paths take no hold check.
   * - 101
     - ``set_max_delay 1000 -ignore_clock_latency -from [get_cells *snap_data*] -to ring_clk``
     - both
     - 448
     - 448
     - The snapshot word is held and taken in the same way as the commit word.
   * - 102
     - ``set_false_path -hold -from [get_cells *snap_data*] -to ring_clk``
     - both
     - 448
     - 448
     - The same paths take no hold check.
   * - all
     - endpoints under exceptions
     -
     - 1,172
     - 9,466
     -
   * - all
     - timed endpoints
     -
     - 36,455
     - 36,411
     -

The reasons are those of the constraints' comments and of the Haboob-SRE specification,
sections Resets and Clock crossings. The six endpoints of the reset pins in func are the D pins
of the two first synchroniser stages and four inputs of the scan_mode bypass gates, where the
case constant ends the paths. In shift the reset pins reach 4,152 register D pins and one clock
gate enable.

The sign-off's 10,638 excepted endpoints of 72,866 timed endpoints are these counts added over
exceptions and modes: 1,172 in func and 9,466 in shift, of 36,455 and 36,411 timed endpoints.
Because each bound and its hold cut cover the same endpoints, every endpoint is counted twice.
The distinct endpoints under an exception are 586 in func (1.6% of the timed endpoints) and
4,285 in shift (11.8%). In shift the 448 ring-side copy registers of the snapshot lie under the
reset bound as well as the snapshot bound. The sign-off's count of 10 exceptions takes the two
case settings with the eight exceptions.

=============== ====== ====== ============ ============ ===== ===============
timed endpoints D      SI     macro inputs output ports other all
=============== ====== ====== ============ ============ ===== ===============
func            17,085 17,081 1,856        329          104   36,455
shift           17,085 17,081 1,816        329          100   36,411
=============== ====== ====== ============ ============ ===== ===============

The other endpoints are the enables (ENA) of the 100 clock gates and, in func, the four bypass
gate inputs above. In shift the 40 macro enables are held off by scan_en and are not timed.

Mode settings
-------------

The case settings are mode settings, not exceptions.

==== ======================= ==== ===== ===============================================================
line setting                 func shift reason
==== ======================= ==== ===== ===============================================================
18   case value on scan_mode 0    1     static test pin, which bypasses the reset synchronisers in shift
21   case value on scan_en   0    1     held by the mode, high only while shifting
==== ======================= ==== ===== ===============================================================

The layout constraints (``haboob_flow.sdc``) leave scan_en free, so that the layout also sees the
shift paths. They add a bound and a hold cut from scan_en (lines 77 and 78) in place of its case
value. These cover 17,221 endpoints, the scan enables of 17,081 scan flops, the test enables of
the 100 clock gates and 40 macro enable pins. They belong to no sign-off mode and are not in the
totals above.

Independent count
-----------------

The same script counts the endpoints a second way, from the database's connections alone. It
follows each ``-from`` object through combinational cells to the inputs of registers, latches,
clock gates and macros and to output ports, without the timer and without case constants. The
clocks of ``-to`` are checked at each register's clock pin. This gives 128 endpoints for the
commit word and 448 for the snapshot, as the paths do. The reset pins reach 4,153 endpoints,
the shift count. In func the timer's count of 6 is smaller because scan_mode = 0 stops the
pins at the first synchroniser stages. The synchroniser exceptions name their four pins
directly. The per-line counts also agree with those of the sign-off run.

What was not checked
--------------------

The listing of a hold cut through the setup paths of its selection holds only where a bound
with the same selection keeps those paths timed, as every cut here has. The script stops with a
FAIL on a cut of both sides and on a multicycle path, clock group or disabled arc, which it does
not expand. Both were seen to fail on a copy of the func constraints with such a line added.
The table gives each exception's reason. It does not prove that the held words are stable when
they are taken.
