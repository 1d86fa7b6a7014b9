##########################################
R20 One make signoff of release 1.1's tree
##########################################

R19 signed off release 1.1 from the two halves of ``make signoff``, run
side by side in two clones of 1cc52d1. R20 runs ``make signoff
FLOW_THREADS=8`` itself, once, from a clean clone of b622f6e beside the
locked files, with an empty build folder. The commits after 1cc52d1 add
the full-queue case, its make targets and documents; none of them is an
input of a layout stage. The run used the shell's own HOME, not an empty
one; CI's runs use an empty HOME.

Result
======

``make signoff`` exited with status 0 after 93 minutes on the machine
alone:

::

    bte_base   PASS  lock         3 of 3 items passed, 1 s
    bte_base   PASS  rebuilt      1 of 1 items passed, 0 s
    bte_base   PASS  slack        39 of 39 items passed, 190 s
    bte_base   PASS  power        4 of 4 items passed, 429 s
    bte_base   PASS  mutants      2 of 2 items passed, 583 s
    bte_base   PASS  drc          3 of 3 items passed, 2349 s
    bte_base   PASS  goals        4 of 4 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    bte_final  PASS  lock         3 of 3 items passed, 0 s
    bte_final  PASS  slack        39 of 39 items passed, 166 s
    bte_final  PASS  frozen       5 of 5 items passed, 314 s
    bte_final  PASS  power        4 of 4 items passed, 467 s
    bte_final  PASS  mutants      2 of 2 items passed, 622 s
    bte_final  PASS  drc          3 of 3 items passed, 2341 s
    bte_final  SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

Both final DEFs are byte for byte those of R19's second pass:

::

    200fd05f678793769bed0bedee64328ea5bd57b6f53e617a38e90737dad4f6be  build/base/final/final.def
    634990da9c8b75a368c2bd8f440719f479a93b0b2d4a5b21d80de9837f8e5ed3  build/final/final/final.def

The two ``--record`` runs left ``runs/signoff.csv`` unchanged, so every
recorded figure equals R19's: power 62.288 and 60.747 mW, setup +0.151 and
+0.194 ns, hold +0.065 and +0.060 ns. The idle-power run gave 12.620 and
12.560 mW, as in R19.

Release runs
============

After the base's ``--record`` run, ``signoff run signoff/bte_base.toml
--release -j 4`` ran in the same clone with its own output folder, beside
the final revision's half at 8 jobs; after ``make signoff`` ended,
``signoff run signoff/bte_final.toml --release -j 8`` ran alone:

::

    bte_base   PASS  drc          3 of 3 items passed, 912 s
    bte_base   PASS  record       21 of 21 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    bte_final  PASS  frozen       5 of 5 items passed, 343 s
    bte_final  PASS  drc          3 of 3 items passed, 819 s
    bte_final  PASS  record       21 of 21 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

They took 21 and 14 minutes.

Not checked
===========

- The run had the shell's HOME and not an empty one.
- Nothing in R20 measured release 1.0's idle power again; R18's figures
  stand.
