Worst paths of clean run c8 at 8.000 ns
========================================

Excerpts of the timing reports of clean run c8 (commit b4b802d), the layouts of the 125 MHz
grade, in mode func, cut by ``scripts/path_excerpt.py``. Each level's paths come from its
sign-off run (``build/signoff/LEVEL/timing``) and the flat ones from ``make flat-timing``
(``build/flat``). The stages of the clock tree are left out and counted. In the partition's own
run a path's clock counts from its ``clk`` pin, and in the flat run from the top's ``clk`` port.

Partition, setup
----------------

The feed's input clock gate, behind the north port's budget of 75% outside, slow corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/rle_part/timing/func/slow_1p08V_125C/setup.rpt 'Startpoint: feed_valid'``.

::

    Startpoint: feed_valid (input port clocked by clk)
    Endpoint: u_feed_in.u_input_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.9032    0.1017    0.0714    0.0714 ^ clk (in)
        ... 19 clock tree stages
                        0.0645    0.0046    2.0875 ^ u_transposer.matrix[989]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  6.0000    8.0875 v input external delay
         1   55.7796    0.1538    0.1280    8.2154 v feed_valid (in)
         2   13.9758    0.0440    0.1828    8.3982 v input4378/X (sg13g2_buf_4)
         1   16.1321    0.0808    0.2475    8.6458 v _08918_/X (sg13g2_or2_2)
                        0.0809    0.0017    8.6475 v u_feed_in.u_input_gate.u_cell/GATE (sg13g2_slgcp_1)
                                            8.6475   data arrival time
                                  8.0000    8.0000   clock clk (rise edge)
                                  0.0000    8.0000   clock source latency
         1   27.9032    0.1017    0.0646    8.0646 ^ clk (in)
        ... 15 clock tree stages
                        0.0465    0.0030    9.3617 ^ u_feed_in.u_input_gate.u_cell/CLK (sg13g2_slgcp_1)
                                 -0.2610    9.1007   clock uncertainty
                                  0.0000    9.1007   clock reconvergence pessimism
                                 -0.2052    8.8955   library setup time
                                            8.8955   data required time
    -------------------------------------------------------------------------------------
                                            8.8955   data required time
                                           -8.6475   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2480   slack (MET)

Partition, SRAM read
--------------------

The tightest macro read, a bank into its output flop, slow corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/rle_part/timing/func/slow_1p08V_125C/setup.rpt 'Startpoint: u_band_store.gen_bank[1]'``.

::

    Startpoint: u_band_store.gen_bank[1].u_bank.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   27.9032    0.1017    0.0714    0.0714 ^ clk (in)
        ... 20 clock tree stages
                        0.0931    0.0003    2.0713 ^ u_band_store.gen_bank[1].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   18.5515    0.0844    6.7813    8.8526 ^ u_band_store.gen_bank[1].u_bank.u_macro/A_DOUT[23] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   13.7251    0.0993    0.1651    9.0176 ^ rebuffer7573/X (sg13g2_buf_1)
                        0.0993    0.0016    9.0193 ^ u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            9.0193   data arrival time
                                  8.0000    8.0000   clock clk (rise edge)
                                  0.0000    8.0000   clock source latency
         1   27.9032    0.1017    0.0646    8.0646 ^ clk (in)
        ... 20 clock tree stages
                        0.0695    0.0006    9.8941 ^ u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2610    9.6331   clock uncertainty
                                  0.1458    9.7789   clock reconvergence pessimism
                                 -0.3358    9.4430   library setup time
                                            9.4430   data required time
    -------------------------------------------------------------------------------------
                                            9.4430   data required time
                                           -9.0193   data arrival time
    -------------------------------------------------------------------------------------
                                            0.4238   slack (MET)

Partition, hold
---------------

A feed input at its input register, fast corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/rle_part/timing/func/fast_1p32V_m40C/hold.rpt 'row_q[17]'``.

::

    Startpoint: feed_row[17] (input port clocked by clk)
    Endpoint: u_feed_in.row_q[17]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   25.6116    0.0401    0.0256    0.0256 ^ clk (in)
        ... 20 clock tree stages
                        0.0242    0.0014    0.7640 ^ u_record_queue.gen_entry[12].value[34]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.7640 v input external delay
         2   49.1789    0.0575    0.0450    0.8090 v feed_row[17] (in)
         1    4.0937    0.0170    0.0518    0.8608 v input4366/X (sg13g2_buf_1)
                        0.0170    0.0003    0.8611 v u_feed_in.row_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                            0.8611   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   25.6116    0.0401    0.0283    0.0283 ^ clk (in)
        ... 20 clock tree stages
                        0.0263    0.0007    0.8527 ^ u_feed_in.row_q[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9027   clock uncertainty
                                  0.0000    0.9027   clock reconvergence pessimism
                                 -0.0937    0.8090   library hold time
                                            0.8090   data required time
    -------------------------------------------------------------------------------------
                                            0.8090   data required time
                                           -0.8611   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0521   slack (MET)

Top, setup between registers
----------------------------

The arbiter's grant to the FIFO room flag, slow corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/ornans_rle/timing/func/slow_1p08V_125C/setup.rpt 'Endpoint: u_record_arbiter.room_q'``.

::

    Startpoint: u_record_arbiter.record_grant_q[2]$_DFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_record_arbiter.room_q$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   85.2237    0.2776    0.2165    0.2165 ^ clk (in)
        ... 6 clock tree stages
         1    3.1915    0.0396    0.2253    1.9086 ^ clock_balance8296/X (sg13g2_dlygate4sd1_1)
         1    2.1502    0.0339    0.2072    2.1159 ^ clock_balance8298/X (sg13g2_dlygate4sd1_1)
         1    2.5228    0.0359    0.2057    2.3216 ^ clock_balance8300/X (sg13g2_dlygate4sd1_1)
         1    1.6841    0.0313    0.2028    2.5243 ^ clock_balance8302/X (sg13g2_dlygate4sd1_1)
         1    3.8754    0.0434    0.2108    2.7351 ^ clock_balance8304/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.0854    0.0012    2.8925 ^ u_record_arbiter.record_grant_q[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
         2   47.2106    0.1796    0.5141    3.4066 ^ u_record_arbiter.record_grant_q[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
         5  111.5012    0.3602    0.4337    3.8403 ^ rebuffer8594/X (sg13g2_buf_2)
         1    5.1943    0.1226    0.1851    4.0254 v _04816_/Y (sg13g2_nand2_1)
         1    4.1456    0.1193    0.1618    4.1872 ^ _04817_/Y (sg13g2_a22oi_1)
         1    7.7808    0.1108    0.1047    4.2919 v _04818_/Y (sg13g2_a21oi_1)
         1    5.4992    0.2341    0.2365    4.5284 ^ _04819_/Y (sg13g2_nor4_1)
         1   95.5496    0.1696    0.3386    4.8670 ^ rebuffer4499/X (sg13g2_buf_4)
         1    5.8838    0.1131    0.1500    5.0170 v _04820_/Y (sg13g2_nor3_1)
         2   30.6149    0.2424    0.2475    5.2645 ^ _04821_/Y (sg13g2_a21oi_2)
         1    4.0568    0.0723    0.1188    5.3833 v _04822_/Y (sg13g2_nor2_1)
         1    3.5402    0.1318    0.1465    5.5297 ^ _04837_/Y (sg13g2_nor3_1)
         2    8.4375    0.1202    0.1470    5.6767 v _04838_/Y (sg13g2_o21ai_1)
         3   11.0385    0.2083    0.2148    5.8915 ^ _04839_/Y (sg13g2_a21oi_1)
         4   17.8109    0.1317    0.3133    6.2048 ^ _04840_/X (sg13g2_a21o_1)
         2  111.6558    0.3652    0.4550    6.6598 ^ _04841_/X (sg13g2_and2_2)
         3   11.5095    0.1351    0.2072    6.8670 v _04843_/Y (sg13g2_nor2_1)
         3   19.6317    0.2793    0.2895    7.1564 ^ _04846_/Y (sg13g2_nor2_1)
         3   11.9272    0.1579    0.2417    7.3981 v _04850_/Y (sg13g2_nand2b_1)
         3   10.9997    0.0825    0.2497    7.6478 v _06258_/X (sg13g2_or2_1)
         3   20.1883    0.2805    0.2703    7.9181 ^ _06259_/Y (sg13g2_nor2_1)
         3   16.0632    0.0936    0.1405    8.0586 v _06260_/Y (sg13g2_inv_2)
         1  104.4895    0.3332    0.2940    8.3526 ^ rebuffer8792/Y (sg13g2_inv_2)
         2   44.2135    0.2793    0.4164    8.7689 v rebuffer8793/Y (sg13g2_inv_1)
         1    2.9069    0.0834    0.1217    8.8906 ^ _07305_/Y (sg13g2_nand2_1)
         1    3.2515    0.0481    0.1515    9.0422 ^ _07308_/X (sg13g2_and2_1)
                        0.0481    0.0001    9.0423 ^ u_record_arbiter.room_q$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                                            9.0423   data arrival time
                                  8.0000    8.0000   clock clk (rise edge)
                                  0.0000    8.0000   clock source latency
         1   85.2237    0.2776    0.1959    8.1959 ^ clk (in)
        ... 6 clock tree stages
         1    2.4548    0.0356    0.2196    9.8345 ^ clock_balance7870/X (sg13g2_dlygate4sd1_1)
         1    1.7624    0.0317    0.1836   10.0182 ^ clock_balance7872/X (sg13g2_dlygate4sd1_1)
         1    1.7122    0.0314    0.1814   10.1996 ^ clock_balance7874/X (sg13g2_dlygate4sd1_1)
         1    5.4535    0.0521    0.1977   10.3972 ^ clock_balance7876/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.0656    0.0023   10.5511 ^ u_record_arbiter.room_q$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                                 -0.2610   10.2901   clock uncertainty
                                  0.0962   10.3863   clock reconvergence pessimism
                                 -0.3189   10.0674   library setup time
                                           10.0674   data required time
    -------------------------------------------------------------------------------------
                                           10.0674   data required time
                                           -9.0423   data arrival time
    -------------------------------------------------------------------------------------
                                            1.0251   slack (MET)

Top, setup at an output
-----------------------

A pass-through flop on a scan chain to its scan output, 3.5 ns outside, slow corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/ornans_rle/timing/func/slow_1p08V_125C/setup.rpt 'Endpoint: scan_out[51]'``.

::

    Startpoint: u_exp_station_a.exp_q[74]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[51] (output port clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   85.2237    0.2776    0.2165    0.2165 ^ clk (in)
        ... 6 clock tree stages
         1    1.6889    0.0313    0.2195    2.0439 ^ clock_balance6772/X (sg13g2_dlygate4sd1_1)
         1    1.6395    0.0310    0.1999    2.2438 ^ clock_balance6774/X (sg13g2_dlygate4sd1_1)
         1    1.7182    0.0315    0.2001    2.4440 ^ clock_balance6776/X (sg13g2_dlygate4sd1_1)
         1    4.8362    0.0486    0.2155    2.6595 ^ clock_balance6778/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.0749    0.0041    2.8364 ^ u_exp_station_a.exp_q[74]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         1   14.5946    0.1185    0.3942    3.2306 ^ u_exp_station_a.exp_q[74]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   21.9286    0.1501    0.2306    3.4611 ^ load_slew5366/X (sg13g2_buf_1)
         1   21.4099    0.1472    0.2416    3.7028 ^ load_slew6560/X (sg13g2_buf_1)
         1  161.2763    0.2685    0.3573    4.0600 ^ rebuffer8657/X (sg13g2_buf_4)
         1  100.0959    0.3257    0.5105    4.5705 ^ load_slew5367/X (sg13g2_buf_2)
         2  108.8797    0.1901    0.4287    4.9992 ^ load_slew5368/X (sg13g2_buf_4)
         1   14.0308    0.1039    0.2456    5.2449 ^ load_slew4552/X (sg13g2_buf_1)
         1   29.5650    0.1959    0.2594    5.5043 ^ load_slew5846/X (sg13g2_buf_1)
         1  188.3606    0.0988    0.2276    5.7319 ^ load_slew5847/X (sg13g2_buf_16)
         1   25.6012    0.1707    0.2635    5.9954 ^ load_slew5848/X (sg13g2_buf_1)
         1   23.3923    0.0919    0.2271    6.2225 ^ scan_out_buffer_51/X (sg13g2_buf_2)
                        0.0919    0.0018    6.2242 ^ scan_out[51] (out)
                                            6.2242   data arrival time
                                  8.0000    8.0000   clock clk (rise edge)
                                  0.0000    8.0000   clock source latency
         1   85.2237    0.2776    0.2165    8.2165 ^ clk (in)
        ... 6 clock tree stages
         1    1.5896    0.0308    0.2425   10.0788 ^ clock_balance6596/X (sg13g2_dlygate4sd1_1)
         1    3.0138    0.0386    0.2063   10.2850 ^ clock_balance6598/X (sg13g2_dlygate4sd1_1)
         1    2.2643    0.0345    0.2072   10.4923 ^ clock_balance6600/X (sg13g2_dlygate4sd1_1)
         1    3.1874    0.0396    0.2093   10.7015 ^ clock_balance6602/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.1063    0.0032   10.8737 ^ u_exp_station_a.exp_q[100]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2610   10.6127   clock uncertainty
                                  0.0000   10.6127   clock reconvergence pessimism
                                 -3.5000    7.1127   output external delay
                                            7.1127   data required time
    -------------------------------------------------------------------------------------
                                            7.1127   data required time
                                           -6.2242   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8885   slack (MET)

Top, hold
---------

The FIFO's write data at the macro's data pin, fast corner. Cut by ``python3 scripts/path_excerpt.py build/signoff/ornans_rle/timing/func/fast_1p32V_m40C/hold.rpt 'write_data_q[3]'``.

::

    Startpoint: u_record_fifo.u_sram_high.write_data_q[3]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_record_fifo.u_sram_high.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   72.8365    0.0995    0.0750    0.0750 ^ clk (in)
        ... 6 clock tree stages
         1    2.5595    0.0153    0.0835    0.7323 ^ clock_balance8376/X (sg13g2_dlygate4sd1_1)
         1    3.3544    0.0171    0.0781    0.8104 ^ clock_balance8378/X (sg13g2_dlygate4sd1_1)
         1    2.6666    0.0156    0.0775    0.8879 ^ clock_balance8380/X (sg13g2_dlygate4sd1_1)
         1    6.4681    0.0243    0.0836    0.9715 ^ clock_balance8382/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.0365    0.0047    1.0442 ^ u_record_fifo.u_sram_high.write_data_q[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   24.6883    0.0728    0.1680    1.2121 ^ u_record_fifo.u_sram_high.write_data_q[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   22.7466    0.0646    0.0905    1.3026 ^ rebuffer8597/X (sg13g2_buf_1)
         1   23.7945    0.0669    0.0901    1.3927 ^ rebuffer3472/X (sg13g2_buf_1)
         1   10.1860    0.0341    0.1454    1.5381 ^ hold9396/X (sg13g2_dlygate4sd2_1)
                        0.0454    0.0006    1.5387 ^ u_record_fifo.u_sram_high.u_macro/A_DIN[3] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                            1.5387   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   72.8365    0.0995    0.0828    0.0828 ^ clk (in)
        ... 6 clock tree stages
         1    1.8103    0.0136    0.0936    0.8338 ^ clock_balance6570/X (sg13g2_dlygate4sd1_1)
         1    2.4509    0.0151    0.0839    0.9177 ^ clock_balance6572/X (sg13g2_dlygate4sd1_1)
         1    1.8800    0.0138    0.0832    1.0010 ^ clock_balance6574/X (sg13g2_dlygate4sd1_1)
         1    4.4547    0.0196    0.0879    1.0889 ^ clock_balance6576/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                        0.0319    0.0011    1.1448 ^ u_record_fifo.u_sram_high.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                  0.0500    1.1948   clock uncertainty
                                 -0.0604    1.1344   clock reconvergence pessimism
                                  0.3681    1.5025   library hold time
                                            1.5025   data required time
    -------------------------------------------------------------------------------------
                                            1.5025   data required time
                                           -1.5387   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0362   slack (MET)

Flat, setup
-----------

The worst flat setup path, a bank read in partition 0, slow corner. Cut by ``python3 scripts/path_excerpt.py build/flat/func_slow_1p08V_125C/setup_paths.rpt 'gen_bank[1].u_bank.u_macro'``.

::

    Startpoint: u_part0/u_band_store.gen_bank[1].u_bank.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_part0/u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock source latency
         1    0.085    0.278    0.217    0.217 ^ clk (in)
        ... 22 clock tree stages
                       0.093    0.000    2.800 ^ u_part0/u_band_store.gen_bank[1].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1    0.019    0.084    6.781    9.581 ^ u_part0/u_band_store.gen_bank[1].u_bank.u_macro/A_DOUT[23] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1    0.014    0.099    0.165    9.746 ^ u_part0/rebuffer7573/X (sg13g2_buf_1)
                       0.099    0.002    9.748 ^ u_part0/u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                         9.748   data arrival time
                                8.000    8.000   clock clk (rise edge)
                                0.000    8.000   clock source latency
         1    0.085    0.278    0.196    8.196 ^ clk (in)
        ... 22 clock tree stages
                       0.069    0.001   10.553 ^ u_part0/u_band_store.gen_bank[1].u_bank.read_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                               -0.261   10.292   clock uncertainty
                                0.215   10.508   clock reconvergence pessimism
                               -0.336   10.172   library setup time
                                        10.172   data required time
    ---------------------------------------------------------------------------------
                                        10.172   data required time
                                        -9.748   data arrival time
    ---------------------------------------------------------------------------------
                                         0.424   slack (MET)

Flat, hold
----------

The worst flat hold path, a north input at its sample flop, fast corner. The input's minimum delay counts from the mean clock arrival over both levels. Cut by ``python3 scripts/path_excerpt.py build/flat/func_fast_1p32V_m40C/hold_paths.rpt 'Startpoint: fail_data[23]'``.

::

    Startpoint: fail_data[23] (input port clocked by clk)
    Endpoint: u_fail_ingress.sample_data_q[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock source latency
         1    0.073    0.100    0.075    0.075 ^ clk (in)
        ... 21 clock tree stages
                       0.027    0.001    1.052 ^ u_part0/u_transposer.matrix[801]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.000    1.052 v input external delay
         1    0.011    0.019    0.010    1.062 v fail_data[23] (in)
         1    0.018    0.043    0.060    1.122 v input2329/X (sg13g2_buf_1)
         1    0.010    0.027    0.059    1.181 v hold9739/X (sg13g2_buf_1)
                       0.027    0.001    1.181 v u_fail_ingress.sample_data_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                         1.181   data arrival time
                                0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock source latency
         1    0.073    0.100    0.083    0.083 ^ clk (in)
        ... 6 clock tree stages
         1    0.002    0.014    0.087    0.873 ^ clock_balance7348/X (sg13g2_dlygate4sd1_1)
         1    0.002    0.015    0.084    0.956 ^ clock_balance7350/X (sg13g2_dlygate4sd1_1)
         1    0.004    0.019    0.088    1.044 ^ clock_balance7352/X (sg13g2_dlygate4sd1_1)
         1    0.004    0.018    0.088    1.132 ^ clock_balance7354/X (sg13g2_dlygate4sd1_1)
        ... 1 clock tree stages
                       0.062    0.005    1.218 ^ u_fail_ingress.sample_data_q[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.050    1.268   clock uncertainty
                                0.000    1.268   clock reconvergence pessimism
                               -0.090    1.178   library hold time
                                         1.178   data required time
    ---------------------------------------------------------------------------------
                                         1.178   data required time
                                        -1.181   data arrival time
    ---------------------------------------------------------------------------------
                                         0.003   slack (MET)

