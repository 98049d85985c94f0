Output registers
================

The plan placed the ``tx_data`` and ``tx_valid`` output registers in the
north strip next to their pins. The flow gives the placer no such rule, and
in the release run (commit b8a671d) it put 507 of the 512 ``tx_data``
registers in the replay band, beside the SRAM read data, 58.3 um from their
pins on average. ``make output-wires`` (flow/report_output_wires.tcl) lists
each output with the distance from its pin to the cell that drives it and to
the register behind it. On that run's final database (the clean-checkout run
of ff4ce2c differs only in one output fewer over 20 um):

.. list-table::
   :header-rows: 1

   * - Outputs (570)
     - Count
   * - driver more than 20 um from the pin
     - 501
   * - driver more than 50 um from the pin
     - 228
   * - driver more than 100 um from the pin
     - 18
   * - ``tx_data`` registers in the north strip
     - 5 of 512

The longest is ``tx_data[134]``, driven over 111.8 um. The output budgets
are met with these wires, but the wire of ``tx_data[0]`` (16.1 fF) is what
puts its timing model 3.82 to 5.82 ps off flat timing (doc/integration.rst,
section Hand-off views).

Trial with a region
-------------------

One trial put the 513 registers of ``tx_data`` and ``tx_valid`` in an
inclusive region over the north strip (the core's width, from 2.16 um above
the replay SRAMs to the top of the core) before global placement, and ran
the stages of ff4ce2c from the clean-checkout run's floorplan database
through the global route at 8 threads, beside the release run. Every other
setting was that of the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean-checkout run
     - Trial
   * - ``tx_data`` registers in the north strip, after repair
     - 5
     - 512
   * - mean distance from register to pin, after repair
     - 58.3 um
     - 21.0 um
   * - drivers more than 50 um from their pin, after repair
     - 228
     - 5
   * - setup and hold after placement repair
     - +16.3 ps, -7.4 ps
     - +21.4 ps, -9.2 ps
   * - setup and hold after the clock tree
     - +11.7 ps, -12.0 ps
     - +5.3 ps, -66.2 ps
   * - global route wire length
     - 575,762 um
     - 689,588 um
   * - setup before repair at global route, TNS
     - -52.5 ps, -1,218.1 ps
     - -179.9 ps, -22,999.9 ps
   * - hold before repair at global route
     - -23.0 ps
     - -119.4 ps
   * - global route time
     - 33 s
     - 16 min 12 s, 14 extra iterations against overflow

Both words that the output registers select between (``out_word`` from
the packer in the middle column and ``replay_word`` from the SRAM channels)
then cross the strip to reach them, and the wire length rose by 20%. The
trial was stopped in the repair of the global-route stage, and the region
is not in the flow. The registers stay where the placer puts them, and the
plan says so.

Port buffers at the pins
------------------------

The flow gives every signal port a buffer at its pin in the placement repair
(flow/port_buffers.tcl). Up to release 1.0 it left out any port whose only
driver or load was already a buffer or inverter, wherever that cell lay, and
nearly every output is driven by an inverter or buffer beside its register,
since the ASAP7 flip-flops used here have only QN. From commit 1e3356b on,
such a cell counts only within 10 um of the pin, and the outputs driven from
further away get a BUFx4 at the pin as well. On the final database every
``tx_data`` output is driven by a port buffer within 1.9 um of its pin,
some of them sized up by the repairs. The
long wire then lies between the inverter and the port buffer, inside the
timing model's arcs, and the model's output table belongs to the buffer at
the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 run
     - Release 1.1 run
   * - port buffers added
     - 597
     - 1,114
   * - outputs driven from more than 20 um, after placement repair
     - 500
     - 6 (``scan_out``, BUFx2 of the scan stitch)
   * - outputs driven from more than 50 um, after placement repair
     - 228
     - 0
   * - setup and hold after placement repair
     - +16.3 ps, -7.4 ps
     - +16.3 ps, -7.4 ps
   * - setup before repair after the clock tree, worst endpoint after it
     - -120.9 ps, ``tx_data[68]`` at +10.0 ps
     - -155.0 ps, ``tx_data[402]`` at -7.4 ps
   * - global route wire length
     - 575,774 um
     - 576,350 um
   * - setup before and after repair at global route
     - -51.0 ps, +5.2 ps
     - -47.0 ps, +5.1 ps
   * - output setup at SS, FULL, on the final database (sign-off)
     - +18.1 ps
     - +16.5 ps
   * - outputs driven from more than 20 um, final database
     - 501
     - 6 (the same ``scan_out`` buffers)
   * - outputs driven from more than 50 um, final database
     - 228
     - 0
   * - mean distance from ``tx_data`` register to pin, final database
     - 58.3 um
     - 58.3 um
   * - ``tx_data[0]`` timing model against flat timing (``make views-check``)
     - 3.82 to 5.82 ps early, check fails
     - 0.30 to 0.33 ps early, check passes

The buffer costs the ``tx_data`` paths about 17 ps before repair at the
clock tree, where they are the worst endpoints. The repairs at the global
route and the ECO rounds recover it.
On the release 1.1 run's final database ``make views-check`` passes. The
largest difference of any output's clock-to-output in the nine timing
models is now 0.33 ps (``tx_data[0]``, HALF at FF), against the check's 3
ps. The registers themselves stay where the placer puts them.
