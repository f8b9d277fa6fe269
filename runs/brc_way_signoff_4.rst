brc_way rebuild and whole sign-off runs 3 and 4
===============================================

The partition was rebuilt from a clean checkout on a new machine with
``make way-views NUM_CORES=8`` (run brc_way_eco_2, flow of e2e4f8a). The
rebuild gave the same figures as brc_way_route_5 and brc_way_eco_1: -20.5 ps
of setup at SS before the eco stage, the same 21 Vt swaps, then +11.3 ps of
setup at SS and +3.8 ps of hold at FF, 26,655 cells. The flow repeats exactly
at a fixed thread count.

Both runs are ``signoff run signoff/brc_way.toml --record -j 3`` on that
eco database.

Verdicts::

    run 3 (e9a77ce): SIGNOFF FAIL brc_way (not signed off): 26 passed; failed: mutants
    run 4 (72c1d97): SIGNOFF PASS brc_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bench file list
---------------

A first try stopped at the bench, coverage and power items with::

  %Error-MODMISSING: rtl/brc_lockup.sv:15:3: Cannot find file containing module: 'AND2x2_ASAP7_75t_L'

The partition is tested through the top's bench, and the top's lockup wrapper
(rtl/brc_lockup.sv) holds kit cells. Sign-off supplies kit cells only for the
files that the bench lists, so the file is now listed in the partition's bench
(7c81e38).

Mutants
-------

Run 3 caught 25 of 30 over all modules against 26. Three survivors sat in the
error injection (`c3_inj_word`, `c3_inj_en`, `c3_inj_bit` in inject_flip) and
one in the group drop of an uncorrectable entry. The specification shows an
error's place only through the CORRECTED and UNCORR counts, and the `ecc` run
checked them too loosely to see one position missing. The `ecc` run now
installs a single injected error at each of the 384 word and bit positions
and requires CORRECTED to rise by exactly 384, writes 192 entries with ARM
clear that must not move it, and looks every double-error key up a second time
with UNCORR unchanged (72c1d97). Each new check was seen to fail on the
mutants it targets.

===========================  ==============================  ==============================
item                         run 3                           run 4
===========================  ==============================  ==============================
mutants, all / control       25 of 30 (fail), 19 of 20       29 of 30, 19 of 20
coverage, lines / branches   100 / 92.3%                     100 / 92.3%
setup func SS / hold FF      +11.3 / +3.7 ps                 +11.3 / +3.7 ps
port-register skew at SS     41.1 ps                         41.1 ps (limit 47.6)
clock slew at TT             40.7 ps                         40.7 ps (limit 60)
IR drop VDD / VSS            0.45 / 0.50%                    0.45 / 0.50% (limit 1%)
power                        42.2 mW                         42.2 mW
drc, lvs                     pass                            pass
bench time                   42 s                            55 s under load (over 40)
===========================  ==============================  ==============================

Run 4 took 1,912 s at 3 threads beside the top's routing.

The two survivors left: the hash bit (survivor 6) moves every key's index bit
3 in every way alike, so entries sit in other rows with the same collisions,
and no port shows it. The age-clear inversion (93) is a control mutant, and the
control bar passes. The remaining limits of run 2's record stand: the SRAM is
a black box in DRC and an estimate in power, ASAP7 has no LVS deck, and DRC
ran on 47 of 234 windows. The clock trunk layer rule still counts 421 at this
level, and hold at FF (+3.7 ps) is under the 4 to 6 ps that flat timing is
known to take from a partition.
