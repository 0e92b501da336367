Partition reset pins at the top and the timing views
====================================================

Run R7 checked the top for unconstrained endpoints with the partition's timing views written after
routing, from the partition's own band A constraints and without a driving cell.

What failed
-----------

The pins ``host_rst_n`` and ``wclk_rst_n`` of all four partitions showed as unconstrained endpoints, in
the router's timer and in OpenROAD alike.

Cause. Inside the partition each raw reset goes straight to the asynchronous pins of its reset
synchronizers. The view writer states those checks as ``setup_rising``, and a setup check whose data
comes unclocked from a raw reset port is reported as unconstrained. A ``set_max_delay -to`` the pin at
the top does not change the report.

Fix. ``flow/views.tcl`` rewrites the checks on the raw reset pins (the setting ``raw_reset_ports``) to
``recovery_rising`` and ``removal_rising``, which is what the synchronizers' pins have. With that the
top's check is clean except the forwarded-clock outputs, which the check leaves out as the sign-off
command does.

The views now also keep the checks on the scan pins, since the partition releases ``scan_en`` and
``scan_in`` behind the tree (record 003). In the bands the top holds ``scan_in`` constant, and the check
leaves out constant pins as the sign-off command does.

.. list-table::
   :header-rows: 1

   * - Figure at the top
     - Before (R7)
     - After the fix (R7)
   * - Unconstrained partition reset pins
     - 8
     - 0

Not checked: the ``constrained`` check of the sign-off command ran at the top only from R9 on, where it
passed.
