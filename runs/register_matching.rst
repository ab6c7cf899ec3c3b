Register matching against the RTL
=================================

The first sign-off (run route-3) failed the ``rtl`` check at both levels while
``equiv`` passed, so the final netlists matched the synthesized ones but the
synthesized ones no longer matched the RTL register by register::

    FAIL  rtl  165 of 2922 registers' next states differ from the RTL:
               u_rx_align.align_first, u_rx_align.align_process, ...
          note: 2 registers of the RTL have no partner:
                u_eb_ctrl.u_write_sync.data_in[6], rx_locked
          note: 1 registers of the final netlist have no partner:
                u_rx_align.state[2]

Cause
-----

Two synthesis steps removed registers that the RTL has:

- Yosys recoded ``rx_align``'s two-bit state register into three bits.
- ``opt_merge`` merged registers with the same next state. The top bit of the
  Gray write pointer equals the top bit of the binary count, and ``rx_locked``
  equals ``align_process``, so each pair became one flop.

The registers that read the merged flops then had no partner either, which
is where the 165 came from (the elastic buffer's write side, the marks, the
lock synchronizer). At the top, 26 registers of the decoder and the arbiters
failed in the same way.

Fix
---

Synthesis now runs with ``-nofsm`` and sets ``keep`` on every flop after a
first ``opt_clean``. The clean is needed first, because a ``keep`` set straight
after ``proc`` also holds the unused flops of function-local variables, and two
of them drove one wire, which stopped ``rename -wire`` on an assertion.
Crossing entries of the slice were renamed to the flops that now exist
(``write_gray`` and ``released_gray`` whole, ``u_rx_align.rx_locked``).

The top's transmit scan chains reach each slice's ``scan_in[1]`` through the
top's flops, so the macro inputs differed from the RTL in ``equiv`` and
``rtl``. A slice reads ``scan_in`` only while ``scan_en`` is high, and the
comparison now holds ``rtmr_slice/scan_in`` at 0 beside ``scan_en``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - slice ``rtl``
     - fail, 165 registers, 2 macro inputs
     - pass (7 of 7 items)
   * - top ``rtl``
     - fail, 26 registers, 4 macro inputs
     - pass
   * - top ``equiv``
     - fail, 4 macro inputs
     - pass
   * - slice flops after synthesis
     - 2,919
     - 2,924
   * - slice cells after synthesis
     - 20,746
     - 20,794

The slice check was first run on the placed slice of route-4 alone (74 s),
then in full sign-off. In ``rtl``, 64 of 9,216 compare points of the CRC
check still rest on 20,000 random cycles, as the check's note says.
