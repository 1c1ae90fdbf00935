2026-12-21-exceptions: exception report read from the constraints
=================================================================

The exception report kept its own copy of the exceptions, with their paths written out again in the script, so
an exception added to the constraints would have been left out of it without notice. The report now records
every exception and case analysis as the constraints set them, takes the paths from the recorded command, and
stops when the constraints and its list of names differ.

Both versions of the report ran with ``make exception-reports`` on 4 threads on the release 1.0 final layout: the
database and parasitics of the release build, copied into this run's build folder and kept from being rebuilt
with ``make -o build/final/iwate_bf.odb``. The old script is the one of commit 8dc6a97, the new one that of
commit c5cadc0.

Figures
-------

Every ``figures:`` line is the same in both, endpoint counts and slack at both corners alike:

====== ============= =========== =================================
Mode   Figure lines  Differences New lines
====== ============= =========== =================================
func   10            0           3 case analyses
bist   10            0           2 case analyses
shift  6             0           2 case analyses
layout 10            0           none
====== ============= =========== =================================

The endpoint counts are those of the table of exceptions in the specification (Timing exceptions). The new
lines name each case analysis of the mode and the objects it holds, for example::

    exception report: func collar_select_functional: set_case_analysis 1 [get_pins {*.select_q*/QN}], 40 objects

The four modes took 27 s before the change and 23 to 27 s after it.

Self-test
---------

``make exception-reports-selftest`` copies the constraints into the build folder with their ``source`` lines
pointed at the copies, adds ``set_false_path -from [get_ports out_tready]`` to the shared interface file and
``set_case_analysis 0 [get_ports rst_n]`` to the func file, and takes out the hold exception of the resets. The
report stopped before reading the parasitics, in 4.3 s::

    exception report: FAIL not listed: set_false_path -from [get_ports out_tready] (build/checks/exception-selftest/interface.sdc)
    exception report: FAIL not listed: set_case_analysis 0 [get_ports rst_n] (build/checks/exception-selftest/func.sdc)
    exception report: FAIL listed for func, not in the constraints: set_false_path -hold -from $reset_inputs
    Error: exception_report.tcl, 91 exception report: 3 exceptions differ from the report's list

Weaknesses
----------

The list is keyed by the command as written, with spaces and line breaks evened out, so a rewording of an
exception stops the report until the list follows. An exception set inside a loop or a procedure is recorded
each time with the same text. The constraints hold no multicycle, minimum delay or disabled arc, so the report's
handling of those was not run. ``-rise`` and ``-fall`` are not carried into the path of a bound. The lockup
latch and the checked hold lines are not exceptions and stay written in the script. The report and its
self-test need the final layout, so CI runs neither.
