.. ===========================================================================
.. pin_table.rst : pin and supply tap positions of the layout
.. ===========================================================================

.. Written by scripts/pin_table.tcl (make pin-table) from the layout of run 26, database
.. build/flow/9_finish/6_final.odb (sha256 3bdf690c473da692). Do not edit by hand.

.. start of signal pins

The north edge (y = 1992.060 um) holds 106 pins, listed west to east.

=============  ===  ======  ========  ========  =============
Pin            Dir  Layer     x (um)    y (um)  Shape (um)
=============  ===  ======  ========  ========  =============
clk_core       in   Metal2  2205.600  1991.560  0.300 x 1.000
clk_host       in   Metal2  2214.240  1991.560  0.300 x 1.000
rst_core_n     in   Metal2  2223.360  1991.560  0.300 x 1.000
rst_host_n     in   Metal2  2232.000  1991.560  0.300 x 1.000
pwr_en         out  Metal2  2240.640  1991.560  0.300 x 1.000
pwr_good       in   Metal2  2249.280  1991.560  0.300 x 1.000
reg_ack        out  Metal2  2257.920  1991.560  0.300 x 1.000
reg_addr[0]    in   Metal2  2266.560  1991.560  0.300 x 1.000
reg_addr[1]    in   Metal2  2275.200  1991.560  0.300 x 1.000
reg_addr[2]    in   Metal2  2283.840  1991.560  0.300 x 1.000
reg_addr[3]    in   Metal2  2292.480  1991.560  0.300 x 1.000
reg_addr[4]    in   Metal2  2301.120  1991.560  0.300 x 1.000
reg_addr[5]    in   Metal2  2309.760  1991.560  0.300 x 1.000
reg_addr[6]    in   Metal2  2318.400  1991.560  0.300 x 1.000
reg_addr[7]    in   Metal2  2327.040  1991.560  0.300 x 1.000
reg_addr[8]    in   Metal2  2336.160  1991.560  0.300 x 1.000
reg_addr[9]    in   Metal2  2344.800  1991.560  0.300 x 1.000
reg_irq        out  Metal2  2353.440  1991.560  0.300 x 1.000
reg_rdata[0]   out  Metal2  2362.080  1991.560  0.300 x 1.000
reg_rdata[1]   out  Metal2  2370.720  1991.560  0.300 x 1.000
reg_rdata[2]   out  Metal2  2379.360  1991.560  0.300 x 1.000
reg_rdata[3]   out  Metal2  2388.000  1991.560  0.300 x 1.000
reg_rdata[4]   out  Metal2  2396.640  1991.560  0.300 x 1.000
reg_rdata[5]   out  Metal2  2405.280  1991.560  0.300 x 1.000
reg_rdata[6]   out  Metal2  2413.920  1991.560  0.300 x 1.000
reg_rdata[7]   out  Metal2  2422.560  1991.560  0.300 x 1.000
reg_rdata[8]   out  Metal2  2431.200  1991.560  0.300 x 1.000
reg_rdata[9]   out  Metal2  2439.840  1991.560  0.300 x 1.000
reg_rdata[10]  out  Metal2  2448.960  1991.560  0.300 x 1.000
reg_rdata[11]  out  Metal2  2457.600  1991.560  0.300 x 1.000
reg_rdata[12]  out  Metal2  2466.240  1991.560  0.300 x 1.000
reg_rdata[13]  out  Metal2  2474.880  1991.560  0.300 x 1.000
reg_rdata[14]  out  Metal2  2483.520  1991.560  0.300 x 1.000
reg_rdata[15]  out  Metal2  2492.160  1991.560  0.300 x 1.000
reg_rdata[16]  out  Metal2  2500.800  1991.560  0.300 x 1.000
reg_rdata[17]  out  Metal2  2509.440  1991.560  0.300 x 1.000
reg_rdata[18]  out  Metal2  2518.080  1991.560  0.300 x 1.000
reg_rdata[19]  out  Metal2  2526.720  1991.560  0.300 x 1.000
reg_rdata[20]  out  Metal2  2535.360  1991.560  0.300 x 1.000
reg_rdata[21]  out  Metal2  2544.000  1991.560  0.300 x 1.000
reg_rdata[22]  out  Metal2  2553.120  1991.560  0.300 x 1.000
reg_rdata[23]  out  Metal2  2561.760  1991.560  0.300 x 1.000
reg_rdata[24]  out  Metal2  2570.400  1991.560  0.300 x 1.000
reg_rdata[25]  out  Metal2  2579.040  1991.560  0.300 x 1.000
reg_rdata[26]  out  Metal2  2587.680  1991.560  0.300 x 1.000
reg_rdata[27]  out  Metal2  2596.320  1991.560  0.300 x 1.000
reg_rdata[28]  out  Metal2  2604.960  1991.560  0.300 x 1.000
reg_rdata[29]  out  Metal2  2613.600  1991.560  0.300 x 1.000
reg_rdata[30]  out  Metal2  2622.240  1991.560  0.300 x 1.000
reg_rdata[31]  out  Metal2  2630.880  1991.560  0.300 x 1.000
reg_req        in   Metal2  2639.520  1991.560  0.300 x 1.000
reg_wdata[0]   in   Metal2  2648.160  1991.560  0.300 x 1.000
reg_wdata[1]   in   Metal2  2656.800  1991.560  0.300 x 1.000
reg_wdata[2]   in   Metal2  2665.920  1991.560  0.300 x 1.000
reg_wdata[3]   in   Metal2  2674.560  1991.560  0.300 x 1.000
reg_wdata[4]   in   Metal2  2683.200  1991.560  0.300 x 1.000
reg_wdata[5]   in   Metal2  2691.840  1991.560  0.300 x 1.000
reg_wdata[6]   in   Metal2  2700.480  1991.560  0.300 x 1.000
reg_wdata[7]   in   Metal2  2709.120  1991.560  0.300 x 1.000
reg_wdata[8]   in   Metal2  2717.760  1991.560  0.300 x 1.000
reg_wdata[9]   in   Metal2  2726.400  1991.560  0.300 x 1.000
reg_wdata[10]  in   Metal2  2735.040  1991.560  0.300 x 1.000
reg_wdata[11]  in   Metal2  2743.680  1991.560  0.300 x 1.000
reg_wdata[12]  in   Metal2  2752.320  1991.560  0.300 x 1.000
reg_wdata[13]  in   Metal2  2760.960  1991.560  0.300 x 1.000
reg_wdata[14]  in   Metal2  2769.600  1991.560  0.300 x 1.000
reg_wdata[15]  in   Metal2  2778.720  1991.560  0.300 x 1.000
reg_wdata[16]  in   Metal2  2787.360  1991.560  0.300 x 1.000
reg_wdata[17]  in   Metal2  2796.000  1991.560  0.300 x 1.000
reg_wdata[18]  in   Metal2  2804.640  1991.560  0.300 x 1.000
reg_wdata[19]  in   Metal2  2813.280  1991.560  0.300 x 1.000
reg_wdata[20]  in   Metal2  2821.920  1991.560  0.300 x 1.000
reg_wdata[21]  in   Metal2  2830.560  1991.560  0.300 x 1.000
reg_wdata[22]  in   Metal2  2839.200  1991.560  0.300 x 1.000
reg_wdata[23]  in   Metal2  2847.840  1991.560  0.300 x 1.000
reg_wdata[24]  in   Metal2  2856.480  1991.560  0.300 x 1.000
reg_wdata[25]  in   Metal2  2865.120  1991.560  0.300 x 1.000
reg_wdata[26]  in   Metal2  2873.760  1991.560  0.300 x 1.000
reg_wdata[27]  in   Metal2  2882.880  1991.560  0.300 x 1.000
reg_wdata[28]  in   Metal2  2891.520  1991.560  0.300 x 1.000
reg_wdata[29]  in   Metal2  2900.160  1991.560  0.300 x 1.000
reg_wdata[30]  in   Metal2  2908.800  1991.560  0.300 x 1.000
reg_wdata[31]  in   Metal2  2917.440  1991.560  0.300 x 1.000
reg_we         in   Metal2  2926.080  1991.560  0.300 x 1.000
scan_en        in   Metal2  2934.720  1991.560  0.300 x 1.000
scan_in[0]     in   Metal2  2943.360  1991.560  0.300 x 1.000
scan_in[1]     in   Metal2  2952.000  1991.560  0.300 x 1.000
scan_in[2]     in   Metal2  2960.640  1991.560  0.300 x 1.000
scan_in[3]     in   Metal2  2969.280  1991.560  0.300 x 1.000
scan_in[4]     in   Metal2  2977.920  1991.560  0.300 x 1.000
scan_in[5]     in   Metal2  2986.560  1991.560  0.300 x 1.000
scan_in[6]     in   Metal2  2995.680  1991.560  0.300 x 1.000
scan_in[7]     in   Metal2  3004.320  1991.560  0.300 x 1.000
scan_in[8]     in   Metal2  3012.960  1991.560  0.300 x 1.000
scan_in[9]     in   Metal2  3021.600  1991.560  0.300 x 1.000
scan_out[0]    out  Metal2  3030.240  1991.560  0.300 x 1.000
scan_out[1]    out  Metal2  3038.880  1991.560  0.300 x 1.000
scan_out[2]    out  Metal2  3047.520  1991.560  0.300 x 1.000
scan_out[3]    out  Metal2  3056.160  1991.560  0.300 x 1.000
scan_out[4]    out  Metal2  3064.800  1991.560  0.300 x 1.000
scan_out[5]    out  Metal2  3073.440  1991.560  0.300 x 1.000
scan_out[6]    out  Metal2  3082.080  1991.560  0.300 x 1.000
scan_out[7]    out  Metal2  3090.720  1991.560  0.300 x 1.000
scan_out[8]    out  Metal2  3099.360  1991.560  0.300 x 1.000
scan_out[9]    out  Metal2  3108.480  1991.560  0.300 x 1.000
test_mode      in   Metal2  3117.120  1991.560  0.300 x 1.000
=============  ===  ======  ========  ========  =============

The notch edge at x = 2068.320 um, facing east, holds 30 pins, listed south to north.

===========  ===  ======  ========  =======  =============
Pin          Dir  Layer     x (um)   y (um)  Shape (um)
===========  ===  ======  ========  =======  =============
smp_chan[0]  in   Metal3  2067.820  246.960  1.000 x 0.300
smp_chan[1]  in   Metal3  2067.820  252.420  1.000 x 0.300
smp_chan[2]  in   Metal3  2067.820  257.460  1.000 x 0.300
smp_chan[3]  in   Metal3  2067.820  262.920  1.000 x 0.300
smp_chan[4]  in   Metal3  2067.820  268.380  1.000 x 0.300
smp_i[0]     in   Metal3  2067.820  273.420  1.000 x 0.300
smp_i[1]     in   Metal3  2067.820  278.880  1.000 x 0.300
smp_i[2]     in   Metal3  2067.820  284.340  1.000 x 0.300
smp_i[3]     in   Metal3  2067.820  289.800  1.000 x 0.300
smp_i[4]     in   Metal3  2067.820  294.840  1.000 x 0.300
smp_i[5]     in   Metal3  2067.820  300.300  1.000 x 0.300
smp_i[6]     in   Metal3  2067.820  305.760  1.000 x 0.300
smp_i[7]     in   Metal3  2067.820  310.800  1.000 x 0.300
smp_i[8]     in   Metal3  2067.820  316.260  1.000 x 0.300
smp_i[9]     in   Metal3  2067.820  321.720  1.000 x 0.300
smp_i[10]    in   Metal3  2067.820  327.180  1.000 x 0.300
smp_i[11]    in   Metal3  2067.820  332.220  1.000 x 0.300
smp_q[0]     in   Metal3  2067.820  337.680  1.000 x 0.300
smp_q[1]     in   Metal3  2067.820  343.140  1.000 x 0.300
smp_q[2]     in   Metal3  2067.820  348.180  1.000 x 0.300
smp_q[3]     in   Metal3  2067.820  353.640  1.000 x 0.300
smp_q[4]     in   Metal3  2067.820  359.100  1.000 x 0.300
smp_q[5]     in   Metal3  2067.820  364.560  1.000 x 0.300
smp_q[6]     in   Metal3  2067.820  369.600  1.000 x 0.300
smp_q[7]     in   Metal3  2067.820  375.060  1.000 x 0.300
smp_q[8]     in   Metal3  2067.820  380.520  1.000 x 0.300
smp_q[9]     in   Metal3  2067.820  385.560  1.000 x 0.300
smp_q[10]    in   Metal3  2067.820  391.020  1.000 x 0.300
smp_q[11]    in   Metal3  2067.820  396.480  1.000 x 0.300
smp_valid    in   Metal3  2067.820  401.940  1.000 x 0.300
===========  ===  ======  ========  =======  =============

.. end of signal pins

.. start of supply taps

=======  =========  ========  ========  ==============
Net      Layer        x (um)    y (um)  Shape (um)
=======  =========  ========  ========  ==============
VDD_SW   TopMetal1   376.480  1468.680  2.200 x 10.000
VDD_SW   TopMetal1  1182.880  1468.680  2.200 x 10.000
VDD_SW   TopMetal1  1938.880  1468.680  2.200 x 10.000
VDD_SW   TopMetal1  2745.280  1232.355  2.200 x 10.000
VDD_SW   TopMetal1   578.080   444.605  2.200 x 10.000
VDD_SW   TopMetal1  1586.080   444.605  2.200 x 10.000
VDD_AON  TopMetal1  2279.080  1944.810  2.200 x 10.000
VDD_AON  TopMetal1  2531.080  1944.810  2.200 x 10.000
VDD_AON  TopMetal1  2783.080  1944.810  2.200 x 10.000
VDD_AON  TopMetal1  3035.080  1944.810  2.200 x 10.000
VSS      TopMetal1  3009.880  1944.810  2.200 x 10.000
VSS      TopMetal1   393.280  1468.680  2.200 x 10.000
VSS      TopMetal1  1451.680  1468.680  2.200 x 10.000
VSS      TopMetal1  2510.080  1271.745  2.200 x 10.000
VSS      TopMetal1   594.880   444.605  2.200 x 10.000
VSS      TopMetal1  1602.880   444.605  2.200 x 10.000
=======  =========  ========  ========  ==============

.. end of supply taps
