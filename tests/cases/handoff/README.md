# Hand-off compare cases

The released side (released_pins.csv, released_outline.csv) holds 24
pins of run tile-6's pin order, eight of each group, as
scripts/pin_order.py wrote them, and the tile's die and core boxes.
Each case folder holds an ECO side in the same form and expected.txt.
The first line of expected.txt is the verdict line that
scripts/handoff_compare.py must print, and every further line names a
pin that its report must list. `make check-handoff-cases` runs every
case and fails on any other verdict, exit code or missing pin name.

The ECO side of each case differs from the released side as follows.

| Case         | ECO side                                             | Verdict           |
|--------------|------------------------------------------------------|-------------------|
| same         | identical copy                                       | pass              |
| moved_pin    | adc0_data[3] moved to the free track past bit 7      | fail, adc pins    |
| swapped_pins | adc0_data[4] and adc0_data[5] exchanged              | fail, adc pins    |
| pin_layer    | scan_in[1] on M6 instead of M4                       | fail, core pins   |
| pin_edge     | hresetn listed on the east edge at the same position | fail, fabric pins |
| dropped_pin  | ahb_hsel missing                                     | fail, fabric pins |
| core_box     | core box one row (0.27 um) lower at the top          | fail, core        |
| die_box      | die box 0.216 um wider                               | fail, die         |
