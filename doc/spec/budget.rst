Resource budget
---------------

Every unit has a budget of LUT4 equivalents, DP16KD block RAMs and MULT18X18D multipliers in both
images. A LUT4 equivalent counts a LUT4 as one, a CCU2C carry cell as two and a TRELLIS_DPR16X4
distributed RAM as six, the sites that each takes in a slice. The budgets below hold what each
unit needs as built, plus a margin of a tenth on the loops for pulsed leveling with per-pulse
setpoints, which the requirements let grow the loop units by under a tenth. The synthesis stage
reports every unit against its row of the requirements' table (``scripts/utilization.py units``),
and the release compares it with this budget.

.. list-table:: Budget per unit (LUT4 equivalents, DP16KD, MULT18X18D)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Requirements' table
     - Budget, variant A
     - Budget, variant B
   * - ADC lane receivers, gearboxes and lane training
     - 2,800 / 0 / 0
     - 6,000 / 0 / 0
     - 6,000 / 0 / 0
   * - Harmonic demodulators with arc detection
     - 18,400 / 24 / 48
     - 24,800 / 80 / 48
     - 24,800 / 80 / 48
   * - Calibration and power
     - 10,400 / 24 / 32
     - 10,800 / 12 / 32
     - 10,800 / 12 / 32
   * - Loops, with the pulsed leveling margin
     - 7,600 / 8 / 16
     - 13,700 / 4 / 18
     - 13,700 / 4 / 18
   * - Drive serializers and rail PWM
     - 2,800 / 0 / 0
     - 3,400 / 0 / 0
     - 3,400 / 0 / 0
   * - Trace capture, SRAM controller and calibration store
     - 2,400 / 40 / 0
     - 3,100 / 2 / 0
     - 3,100 / 2 / 0
   * - Ethernet MAC, register and trace engine, flash update
     - 3,800 / 14 / 0
     - 6,000 / 8 / 0
     - 6,000 / 8 / 0
   * - Register crossings, safety, resets and top level
     - not in the table
     - 2,800 / 0 / 0
     - 2,800 / 0 / 0
   * - Total
     - 48,200 / 110 / 96
     - 70,600 / 106 / 98
     - 70,600 / 106 / 98
   * - Device (LFE5U-85F)
     - 
     - 83,640 / 208 / 156
     - 83,640 / 208 / 156

The budget of the fixed part is the same in both images, because its netlist and placement are.
Variant B's loops (two leveling loops and two balance loops) take the loop row of variant A.

Each stage of each demodulator word writes and reads one delay line in every dp cycle, 1,152 bits
per output per cycle, and a DP16KD moves 36 bits each way per cycle in its 512 x 36 mode, so all
the lines in block RAM need 32 block RAMs per output whatever their depth, and all of them in
distributed RAM about 1,800 LUT sites per output (Harmonic demodulators, Resources). The
demodulators keep the lines of stages 1 and 2 in 68 block RAMs and those of stages 3 and 4 in
distributed RAM, because with every line in block RAM the wiring to and from the block RAM rows
could not be routed.

Against the requirements' table the budget is 1.46 times the LUTs, 0.96 times the block RAMs and
1.02 times the multipliers. The requirements hold variant B within 5 % of the table's totals in
every column, that is at most 50,610 LUTs, 115 block RAMs and 100 multipliers. Variant B's budget
meets the block RAM and multiplier columns and misses the LUT column by 19,990.
The table's figures are estimates (the design review of the architecture, R9), and the miss is
listed in the README's known issues with the measured figures of each image.

.. list-table:: Variant A as synthesized (LUT4 equivalents, DP16KD, MULT18X18D)
   :header-rows: 1
   :widths: 46 27 27

   * - Unit
     - Measured
     - Within budget
   * - ADC lane receivers, gearboxes and lane training
     - 5,803 / 0 / 0
     - yes
   * - Harmonic demodulators with arc detection
     - 24,771 / 80 / 48
     - yes
   * - Calibration and power
     - 10,596 / 12 / 32
     - yes
   * - Loops
     - 12,420 / 0 / 16
     - yes, 1,280 LUTs left for pulsed leveling
   * - Drive serializers and rail PWM
     - 3,281 / 0 / 0
     - yes
   * - Trace capture, SRAM controller and calibration store
     - 2,911 / 1 / 0
     - yes
   * - Ethernet MAC, register and trace engine, flash update
     - 4,995 / 6 / 0
     - yes
   * - Register crossings, safety, resets and top level
     - 1,816 / 0 / 0
     - yes
   * - Total
     - 66,593 / 99 / 96
     - yes, 79.6 % of the device's LUTs

The measured figures are the unit report of the synthesis stage (``scripts/utilization.py
units``) of the RTL of commit 9f94871. Variant B is not synthesized yet.

Floorplan
~~~~~~~~~

The device has three rows of MULT18X18D (rows 10, 34 and 58 of nextpnr's grid) and four rows of
DP16KD (rows 22, 46, 70 and 82). Left to the placer, the multipliers of three sensing channels and
of the loops went into the DSP row at row 58 and the demand for wiring around it was about twice
the die's average, which router1 and router2 could not route. ``flow/floorplan.py`` gives each
sensing channel rows of its own, and ``make pnr`` runs it before placement. Only the multipliers
and block RAMs are constrained. The logic of each unit is placed freely around them.

.. list-table:: Rows of the multipliers and block RAMs
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - MULT18X18D row
     - DP16KD row
   * - Sensing channel 0
     - 10
     - 22
   * - Sensing channel 1
     - 34
     - 46
   * - Sensing channel 2
     - 58
     - 70
   * - Sensing channel 3
     - 58
     - 82
   * - Loops
     - 34
     - free
   * - Trace, MAC and engine
     - none
     - free
