Runs
====

Every run of the flow that decided something, in order. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros and 37 ps of setup uncertainty, with ideal clocks before the clock tree. Hold is at the fast corner. Area is standard-cell area without taps. Overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - first full RTL, ``STAGE_DEPTH`` 16
     - synthesis
     -
     -
     -
     -
     -
     - 8,783
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - first full RTL
     - placement, stopped
     -
     -
     -
     -
     -
     -
     - `place-1 <place-1.rst>`_
   * - place-2
     - first full RTL
     - placement
     - +0.2
     - 0
     - -13.0
     -
     -
     - 8,803
     - `place-2 <place-2.rst>`_
   * - place-3
     - bench fixes, ``STAGE_DEPTH`` 8
     - placement
     - -10.5
     - -19.8
     - -12.6
     -
     -
     - 8,785
     - `place-2 <place-2.rst>`_
   * - place-4
     - registers named in synthesis
     - placement, global route trial
     - -5.1
     - -16.3
     - -14.2
     - none
     -
     - 8,789
     - `place-4 <place-4.rst>`_
   * - place-5
     - as place-4, scan flops and clock-gate test enables
     - placement
     - -5.0
     - -5.7
     - -10.6
     -
     -
     - 9,813
     - `place-5 <place-5.rst>`_
