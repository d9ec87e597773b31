Runs
====

Each row is one run of the flow at full size (16 states). Timing is setup at SS unless marked, with ideal clocks
before the clock tree. Records of the runs that decided something are beside this file.

.. table:: Runs

   ===== ========================= ============ ========== ========== ========= ========== ======= ============= =========
   run   commit                    stage        WNS (ps)   TNS (ps)   hold (ps) overflow   DRC     area (um2)    record
   ===== ========================= ============ ========== ========== ========= ========== ======= ============= =========
   001   RTL before 4dfe208        placement    -112.2     -12,734    n/a       none       n/a     19,197 synth  001
   002   fcadaa6                   placement    -35.2      -3,559     n/a       none       n/a     21,286        002
   003   3aaa9d4                   bench        n/a        n/a        n/a       n/a        n/a     n/a           003
   004   2e2102e                   routing      0.0 (grt)  0 (grt)    0.0 (grt) 2 edges    653     21,182 placed 004
   005   2e2102e                   sign-off     met (func) 0 (func)   -54 shift n/a        653     21,182 placed 005
   006   b32b53a                   sign-off     met (func) 0 (func)   -30 shift n/a        660     n/a           006
   007   c8a6117                   routing      n/a        n/a        n/a       n/a        605     n/a           007
   008   e0f9319                   sign-off     +11.3 SS   0 (func)   -30 shift n/a        594     15,267 cells  008
   009   dc13120                   sign-off     +3.7 SS    0          -17 shift none       0       15,491 cells  009
   010   58b2cf4                   routing      +10.3 SS   0          -15 shift none       0       n/a           010
   011   58b2cf4 and one-band tree routing      +3.2 SS    0          n/a       none       0       n/a           010
   012   eca7f1a                   sign-off     +7.3 SS    0          +8.5 FF   none       0       15,615 cells  012
   013   227d119                   mutants      n/a        n/a        n/a       n/a        n/a     n/a           013
   014   d2ffeac                   sign-off     +7.3 SS    0          +8.5 FF   none       0       15,615 cells  014
   015   0c6da14 to 70eb29a        routing      +25.0 SS   0          +8.8 FF   none       0       15,551 cells  015
   016   70eb29a                   sign-off     +31.6 SS   0          +8.7      none       0       15,551 cells  016
   017   b1af545 (v1.0)            release      +31.6 SS   0          +8.7      none       0       15,551 cells  017
   018   3a5560f to ce933a6        routing      +5.5 SS    0          +9.8 FF   none       0       15,478 cells  018
   019   ce933a6                   sign-off     +10.1 SS   0          +9.5 FF   none       0       15,478 cells  019
   020   trials on ce933a6         routing      +34.7 SS   0          +8.0 FF   none       n/a     n/a           020
   021   41e5923                   sign-off     +39.6 SS   0          +11.3 FF  none       0       15,796 cells  021
   022   41e5923 (run 021 layout)  clock trace  n/a        n/a        n/a       n/a        n/a     n/a           022
   023   trees on 41e5923          routing      +35.3 SS   0          +9.3 FF   none       0       n/a           023
   024   927ce7e                   sign-off     +40.9 SS   0          +9.7 FF   none       0       15,718 cells  024
   025   927ce7e (run 024 layout)  release      +40.9 SS   0          +9.7 FF   none       0       15,718 cells  027
   026   0352a3d                   sign-off     +40.9 SS   0          +9.7 FF   none       0       15,718 cells  026
   027   0352a3d (run 026 layout)  release      +40.9 SS   0          +9.7 FF   none       0       15,718 cells  027
   028   b1af545 (v1.0)            routing      +25.0 SS   0          +8.8 FF   none       0       n/a           027
   029   7d2b64f (patched bench)   bench        n/a        n/a        n/a       n/a        n/a     n/a           029
   030   6f813c5 to ab96cf1        ECO          +40.9 SS   0          +9.7 FF   none       0       15,721 cells  030
   031   ab96cf1                   sign-off     +40.9 SS   0          +9.7 FF   none       0       15,721 cells  031
   032   da8fa02 (run 031 layout)  release      +40.9 SS   0          +9.7 FF   none       0       15,721 cells  032
   033   55baf97 (run 031 layout)  clock items  n/a        n/a        n/a       n/a        n/a     n/a           033
   034   ab96cf1 (run 031 layout)  rtl check    n/a        n/a        n/a       n/a        n/a     n/a           034
   035   4cec0b8 (patched bench)   bench        n/a        n/a        n/a       n/a        n/a     n/a           035
   036   90ef0d7                   sign-off     +40.9 SS   0          +9.7 FF   none       0       15,721 cells  036
   037   90ef0d7 (run 036 layout)  release      +40.9 SS   0          +9.7 FF   none       0       15,721 cells  037
   038   0ebb40c                   sign-off     +37.6 SS   0          +11.1 FF  none       0       15,588 cells  038
   039   03f88f2 (trial)           routing      +42.4 SS   0          +9.2 FF   none       0       n/a           039
   040   trial tree on 29fc4dc     clock tree   n/a        n/a        n/a       n/a        n/a     n/a           040
   041   29fc4dc                   sign-off     +45.0 SS   0          +9.4 FF   none       0       15,849 cells  041
   042   29fc4dc (run 041 layout)  release      +45.0 SS   0          +9.4 FF   none       0       15,849 cells  042
   043   trial before 7a0eb81      clock items  n/a        n/a        n/a       none       n/a     n/a           043
   044   trial before 7a0eb81      clock items  n/a        n/a        n/a       none       n/a     n/a           044
   045   7a0eb81                   routing      met        0          met       none       0       n/a           045
   046   6c84f05                   sign-off     +42.5 SS   0          +8.3 FF   none       0       15,473 cells  046
   047   6c84f05 (run 046 layout)  release      +42.5 SS   0          +8.3 FF   none       0       15,473 cells  047
   048   0960dc3                   routing      +30.3 SS   0          +8.5 FF   none       0       n/a           048
   049   aff2d5e                   sign-off     +36.3 SS   0          +7.9 FF   none       0       15,570 cells  049
   050   dd81afe (run 049 layout)  release      +36.3 SS   0          +7.9 FF   none       0       15,570 cells  050
   051   83df915                   routing      +34.3 SS   0          +3.9 FF   none       0       n/a           051
   052   83df915, run 051 biases   clock tree   +30.1 SS   0          +4.8 FF   none       0       n/a           051
   053   83df915, run 052 biases   clock tree   +36.9 SS   0          +5.7 FF   none       0       n/a           051
   054   cb7f975 (trial)           clock tree   +36.0 SS   0          +8.0 FF   none       0       n/a           051
   055   cb7f975                   sign-off     +39.6 SS   0          +6.0 FF   none       0       15,666 cells  055
   056   347af1f (run 055 layout)  release      +39.6 SS   0          +6.0 FF   none       0       15,666 cells  056
   ===== ========================= ============ ========== ========== ========= ========== ======= ============= =========
