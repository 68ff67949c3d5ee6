Timing exceptions
=================

The top's sign-off at commit 33db299 counted 12 exceptions over both modes,
with 1,124 excepted endpoints, and no document said which exception covered
which endpoints. ``make exceptions`` now lists them. It wraps the exception
commands while the constraints are read in each mode, so the list follows
``constraints/olt_top.sdc`` as written, and for each exception it counts the
endpoints of the paths that match its ``-from``, ``-through`` and ``-to`` on
the flat design (both final netlists), with the start registers of the worst
path to each endpoint. Reports: ``build/measure/exceptions_func.rpt`` and
``exceptions_shift.rpt``.

Before, the functional mode held ten exceptions. Four of them bounded the two
reset states (``u_reg_port.port_alive`` to ``clk_core`` and
``u_reg_bridge.core_alive`` to ``clk_reg``), one endpoint each, which the
clock-to-clock bounds already covered with the same value. They were folded
into those bounds, whose comments now name the reset states.

.. list-table:: Exceptions of the top, commit 7874c80 (run 13)
   :header-rows: 1

   * - exception
     - modes
     - endpoints
     - paths start at
     - reason
   * - ``set_max_delay 7.142 -ignore_clock_latency -from clk_reg -to clk_core``
     - func, shift
     - 241
     - ``u_reg_port.req_level``, ``held_we``, ``held_addr``, ``held_wdata``,
       ``port_alive``
     - The request level and the register side's reset state enter
       synchronizers. The held words are read only after the request level
       has passed its three stages, so they are stable for two core cycles
       or more. One core period bounds the wire and keeps the skew between
       the bits of a held word well inside that window.
   * - ``set_false_path -hold -from clk_reg -to clk_core``
     - func, shift
     - 241
     - as above
     - Hold has no meaning between unrelated clocks.
   * - ``set_max_delay 7.142 -ignore_clock_latency -from clk_core -to clk_reg``
     - func, shift
     - 35
     - ``u_reg_bridge.ack_level``, ``busy_level``, ``read_data``,
       ``core_alive``
     - As above, for the acknowledge and busy levels, the core's reset state
       and the 32 bits of read data, which the port takes only after the
       acknowledge level has passed its synchronizer.
   * - ``set_false_path -hold -from clk_core -to clk_reg``
     - func, shift
     - 35
     - as above
     - Hold has no meaning between unrelated clocks.
   * - ``set_max_delay 7.142 -ignore_clock_latency -from {rst_core_n rst_reg_n}``
     - func
     - 6
     - the two reset ports
     - Assertion is asynchronous and release is synchronized. The ports reach
       the four stages of the two reset synchronizers and the two bypass
       multiplexers, whose port inputs ``test_mode`` at 0 turns off. One core
       period bounds only the wire.
   * - ``set_false_path -hold -from {rst_core_n rst_reg_n}``
     - func
     - 6
     - as above
     - No hold applies to an asynchronous assertion. Release is timed at the
       synchronizers' second stage.

Sign-off's own count after the change is 8 exceptions with 1,116 excepted
endpoints (commit 7874c80, run 13). The endpoint total is the sum over both
modes, each exception counted in every mode where it stands: 564 in the
functional mode (241 + 241 + 35 + 35 + 6 + 6) and 552 in the shift mode
(241 + 241 + 35 + 35), from ``make exceptions`` on the same netlists. The
count of 8 exceptions was not traced to the commands above, which are ten
over the two modes and six distinct lines of the constraints.

No exception lies inside one clock except the two on the reset ports, and
those reach only the reset synchronizers, which sign-off's crossing check
holds as reset crossings (``[[crossing]]`` entries of scheme ``reset``). The
crossing check also finds no path between the two clocks that starts
anywhere but at the registers above (``unlisted/func``: 0 crossings with no
entry), so the clock-to-clock bounds cover nothing their reasons do not need.
The layout flow adds one more exception of its own in the functional mode,
a bound of one 40 ns shift period from ``scan_en``, which sign-off's modes
replace by case analysis.

Not done: the counts are of endpoints reached by the worst path of each; a
second path to the same endpoint from another start register is not listed.
