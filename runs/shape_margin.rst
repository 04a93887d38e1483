Lead held by a 16-entry descriptor table
========================================

Up to this run the specification gave a 16-entry descriptor table the whole
skew bound at every shape but eight slices a line, and the README and the
interface repeated that. The run ``make shape-margin`` on the RTL of release
1.5 (commit 9f0a7f6, unchanged since) shows that the table limits the lead
at most shapes from four slices a line. No RTL was changed, since the
hand-off sheet allows a shorter lag with fewer entries. The specification
(Skew bound, Rates and sizes), the interface (DSI links) and the README now
give the measured limit.

Cause
-----

A table needs an entry for each chunk that its link holds and one for the
frame descriptor. With link 1 ahead by L lines of n chunks, link 1 holds
its own lines while link 0's first line arrives and is read, so its table
holds about n x (L + 1) + 1 entries before its first chunk is freed. Sixteen
entries hold link 1 to about 16/n - 1 lines, 1.67 at six slices, 1.29 at
seven and 1.0 at eight. With link 0 ahead by nearly two lines, link 0 holds
two whole lines and its frame descriptor, 17 entries at eight slices. An
overflow cuts the frame short, and the frame is lost.

Measurement
-----------

``make shape-margin`` runs the bisection of ``make lead-margin`` (three
six-line pictures back to back, a word on each link in every cycle, the
ready pattern at the UHBR20 duty of each clock) on three to eight slices of
16, 32, 48 and 64 bytes and on 6 x 680, 7 x 584 and 8 x 512 bytes, each
with one packet a chunk and with a line in one packet, either link ahead,
at 943 and 909 ps. That is 216 settings on each of two benches, one built
with 16 entries and one with the 48 of the RTL. The 16-entry search took 49
s and the 48-entry search 16 s at 12 jobs. ``make shape-margin-bad`` fails
as it must (``FAIL no PEAK_ROB_1 in .../lead_943_16x3_chunk_link1_0.log``).
``make lead-margin`` on the same generator gives the figures of the
specification's table of long lines unchanged, and ``make lead-margin-bad``
fails as it must.

Lines of the 16-entry table (``build/csm/margin/shapes16.txt``)::

  chunks   packets period_ps  duty leading bound_words largest_pass to_bound           first_fail peak_rob peak_desc  fail_cause runs
  16x8      a line       909 0.551  link 1          70            8       62                    9       35        16       0x008    8
  16x8      a line       909 0.551  link 0          70           42       28                   43       35        16       0x004    8
  680x6    a chunk       943 0.572  link 1        2061         1715      346                 1716     1381        16       0x008   13
  680x6    a chunk       943 0.572  link 0        2061         2060        1 none up to the bound     1048        13           -    2
  512x8    a chunk       943 0.572  link 1        2075         1035     1040                 1036     1054        16       0x008   14
  512x8    a chunk       943 0.572  link 0        2075         2071        4                 2072     1054        16       0x004   13

Every failing lead ends with a table overflow of the leading link
(``ABORT_CAUSE`` 0x008 for link 1, 0x004 for link 0, in a few runs with a
frame lag besides). The specification's table gives the largest lead held
for each limited shape, the smaller of the two clocks. In summary, with the
documents' claim before this run:

=============================================  ===============  ========================================
Leading link and shape, 16 entries             Claimed before   Measured
=============================================  ===============  ========================================
Link 1, 3 slices, 16 to 64 bytes               the bound        the bound
Link 1, 4 slices of 16 bytes, a line a packet  the bound        28 of 38 words
Link 1, 5 slices of 16 or 32 bytes             the bound        25 to 85 words of 46 to 98
Link 1, 6 or 7 slices of 48 bytes and up       the bound        1.23 to 1.66 lines
Link 1, 8 slices of 48 bytes and up            under 2 lines    0.96 to 1.0 lines
Link 0, 8 slices of 32 bytes and up            under 2 lines    4 to 18 words short of the bound
Link 0, 6 to 8 slices of 16 bytes              the bound        39 to 71 words of 54 to 91
=============================================  ===============  ========================================

With 48 entries every setting holds up to the bound, and ``PEAK_DESC``
reaches at most 31, at eight 16-byte slices in one packet a line with link
1 ahead.

Not covered
-----------

- Each setting runs at one phase of the ready pattern. At eight 16-byte
  slices in one packet a line, ``make desc-margin`` runs 14 phases with the
  links in step and finds a smaller lead (5 words at 943 ps, none at 909
  ps), so other phases can hold less than the table gives.
- Where a lead of 0 and the bound less one word both pass, no lead between
  them is run. The bisection assumes that every lead below a merged one
  merges.
- One and two slices, chunks of 65 to 511 bytes, pictures of other line
  counts and table sizes between 16 and 48 entries were not measured.
- The runs are on the RTL with the bench's own memory and clock-gate
  models, not on the netlists of release 1.5.
