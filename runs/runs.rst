Runs
====

One row for each run that decided something. Slack is at SS in ``func``
(worst of every mode and corner for the sign-off runs), hold at FF.

=====  ===========  ===============  =======  ======  ======  ==========  =====  ============
Run    Commit       Stage reached    WNS      TNS     Hold    Overflow    DRC    Cell area
=====  ===========  ===============  =======  ======  ======  ==========  =====  ============
R01    (trial RTL)  synthesis        +3 ps    0       n/a     n/a         n/a    3,726 um2
R02    7c6d73a      placement        -28 ps   -28 ps  n/a     n/a         n/a    26,191 cells
R03    7c6d73a      sign-off         +21.9    0       +12.6   0           0      4,948 um2
R04    581a4a1      sign-off         +33.5    0       +10.0   0           0      4,832 um2
R05    395475d      sign-off (PASS)  +33.5    0       +10.0   0           0      4,832 um2
=====  ===========  ===============  =======  ======  ======  ==========  =====  ============

The synthesis slack of R01 is the synthesis tool's estimate with its own
wire and clock model. Placement slack uses ideal clocks. Sign-off slack is
with propagated clocks, extracted parasitics and 5% OCV. Overflow is the
detailed router's remaining violations; DRC counts markers beyond those of a
stock block.
