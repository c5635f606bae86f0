==========================================
Run r22: workload power of release 1.6
==========================================

Run r22 reads where run r21's workload power goes, for the revision 1.7
power plan (Darling-OXI revision 1.7 power plan, Where the power goes). It
ran ``python3 scripts/power_breakdown.py RUN`` on the folder of r21's
sign-off run (``--record``, in the clean checkout of commit 9c42089):
sign-off's per-instance power report at the typical corner and the activity
that the power check computed it from. Nothing was rebuilt.

The report follows, as the script printed it.

.. code-block:: text

   Workload power by kind and by unit, typical corner, from r21's sign-off run (build/signoff/mbist/full)
   Total 78.79 mW over 191205 instances, 20277 registers.
   Register split (estimate): 4.910 uW per clock edge rate, 6.753 uW per data toggle rate, 7.208 uW per scan-data toggle rate.

   kind                           mW  share
   clock tree                  13.49  17.1%
   register clock pins         23.48  29.8%
   register data               12.28  15.6%
   repair buffers               6.21   7.9%
   combinational               11.74  14.9%
   SRAMs                       11.55  14.7%
   leakage                      0.04   0.0%

   unit                               regs   load clock tree register c register d repair buf combinatio      SRAMs    leakage    total
   (top level)                         114  0.000     12.511      0.000      0.000      6.205      0.001      0.000      0.004   18.722
   u_search.g_lane[*]                 1296  0.484      0.114      3.079      2.626      0.000      9.073      0.000      0.006   14.898
   u_search.u_window                  8944  0.122      0.144      5.347      5.453      0.000      1.102      0.000      0.009   12.055
   memory test                        1166  1.000      0.000      5.725      0.499      0.000      0.021      0.000      0.001    6.246
   u_green_band                        383  0.223      0.013      0.420      0.230      0.000      0.082      4.121      0.004    4.869
   u_smooth                            268  0.929      0.004      1.203      0.288      0.000      0.137      2.308      0.001    3.941
   u_nb_band                           389  0.226      0.012      0.417      0.231      0.000      0.123      2.798      0.003    3.584
   u_ratio_band                        379  0.185      0.011      0.345      0.164      0.000      0.100      2.321      0.003    2.944
   u_ratio                            1036  0.351      0.010      1.735      0.655      0.000      0.271      0.000      0.001    2.673
   u_ingress                           569  0.375      0.047      0.998      0.822      0.000      0.201      0.000      0.000    2.069
   u_search.u_min_select               219  1.000      0.000      1.041      0.261      0.000      0.266      0.000      0.000    1.568
   u_search.u_block                   1152  0.060      0.022      0.340      0.699      0.000      0.089      0.000      0.001    1.151
   u_calibration                      1820  0.015      0.476      0.138      0.053      0.000      0.163      0.000      0.002    0.831
   u_colour_map                       1966  0.036      0.125      0.332      0.050      0.000      0.052      0.000      0.002    0.562
   u_search.u_control                  105  1.000      0.000      0.472      0.032      0.000      0.012      0.000      0.000    0.516
   u_egress                             71  1.000      0.000      0.333      0.065      0.000      0.047      0.000      0.000    0.444
   u_apb                               162  0.528      0.002      0.413      0.023      0.000      0.001      0.000      0.000    0.439
   u_green_return_pipe                  64  1.000      0.000      0.314      0.049      0.000      0.000      0.000      0.000    0.363
   u_nb_return_pipe                     64  1.000      0.000      0.314      0.044      0.000      0.000      0.000      0.000    0.358
   u_ratio_return_pipe                  64  1.000      0.000      0.312      0.017      0.000      0.000      0.000      0.000    0.330
   u_ratio_row_pipe                     15  1.000      0.000      0.062      0.002      0.000      0.000      0.000      0.000    0.064
   u_pixel_pipe                          8  1.000      0.000      0.039      0.009      0.000      0.000      0.000      0.000    0.048
   u_smoothed_pipe                       6  1.000      0.000      0.029      0.006      0.000      0.000      0.000      0.000    0.034
   u_field_state_pipe                    4  1.000      0.000      0.020      0.002      0.000      0.000      0.000      0.000    0.022
   u_pixel_tag_pipe                      4  1.000      0.000      0.019      0.001      0.000      0.000      0.000      0.000    0.019
   u_core_reset                          2  1.000      0.000      0.010      0.001      0.000      0.000      0.000      0.000    0.011
   u_apb_ready_sync                      2  1.000      0.000      0.010      0.001      0.000      0.000      0.000      0.000    0.011
   u_ratio_start_pipe                    1  1.000      0.000      0.005      0.001      0.000      0.000      0.000      0.000    0.006
   u_apb_reset                           2  0.400      0.000      0.004      0.000      0.000      0.000      0.000      0.000    0.004
   u_core_ready_sync                     2  0.400      0.000      0.004      0.000      0.000      0.000      0.000      0.000    0.004

   Flops on free-running clocks (a clock edge in every cycle):
     all          2892 flops    16.12 mW
     memory test  1166 flops     6.22 mW, data toggle rate 0.0000
     gated       17385 flops    19.65 mW
   Clock leaf buffers: 3162, 7.80 mW; switching every cycle 502, 5.32 mW

   load: mean fraction of cycles in which the unit's registers receive a clock edge.
   The clock tree and the repair buffers carry no unit in their names and stand at the top level.
