Block pins
==========

The signal pins of ``edt_wheel`` as placed in the LEF abstract of run route-7. The block is 268.056 x 225.18 um with its origin at the south-west corner. A position is the pin centre along its edge, y on the west and east edges and x on the south and north edges. This chapter is generated from the abstract by ``scripts/pin_table.py`` and is not edited by hand.

Pins by bus
-----------

The bits of a bus are interleaved with other pins, so a bus spans the range given but not every position in it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Count
     - From (um)
     - To (um)
   * - ``enq_handle[19:0]``
     - input
     - west
     - M4
     - 20
     - 105.612
     - 113.484
   * - ``enq_length[13:0]``
     - input
     - west
     - M4
     - 14
     - 105.708
     - 113.292
   * - ``enq_queue[9:0]``
     - input
     - west
     - M4
     - 10
     - 105.804
     - 114.252
   * - ``enq_time[47:0]``
     - input
     - west
     - M4
     - 48
     - 105.900
     - 114.540
   * - ``enq_valid``
     - input
     - west
     - M4
     - 1
     - 106.284
     - 106.284
   * - ``enq_ready``
     - output
     - west
     - M4
     - 1
     - 108.684
     - 108.684
   * - ``ahb_htrans[1:0]``
     - input
     - south
     - M5
     - 2
     - 10.764
     - 80.748
   * - ``ahb_haddr[11:0]``
     - input
     - south
     - M5
     - 12
     - 77.484
     - 85.740
   * - ``ahb_hwrite``
     - input
     - south
     - M5
     - 1
     - 77.580
     - 77.580
   * - ``ahb_hwdata[31:0]``
     - input
     - south
     - M5
     - 32
     - 77.676
     - 80.652
   * - ``ahb_hsize[2:0]``
     - input
     - south
     - M5
     - 3
     - 80.844
     - 81.036
   * - ``ahb_hsel``
     - input
     - south
     - M5
     - 1
     - 81.132
     - 81.132
   * - ``ahb_hresp``
     - output
     - south
     - M5
     - 1
     - 81.228
     - 81.228
   * - ``ahb_hresetn``
     - input
     - south
     - M5
     - 1
     - 81.324
     - 81.324
   * - ``ahb_hreadyout``
     - output
     - south
     - M5
     - 1
     - 81.420
     - 81.420
   * - ``ahb_hready``
     - input
     - south
     - M5
     - 1
     - 81.516
     - 81.516
   * - ``ahb_hrdata[31:0]``
     - output
     - south
     - M5
     - 32
     - 81.612
     - 84.588
   * - ``ahb_hclk``
     - input
     - south
     - M5
     - 1
     - 84.684
     - 84.684
   * - ``ts_clk``
     - input
     - south
     - M5
     - 1
     - 116.268
     - 116.268
   * - ``ts_time_ns[63:0]``
     - input
     - south
     - M5
     - 64
     - 116.364
     - 122.412
   * - ``ts_time_load``
     - input
     - south
     - M5
     - 1
     - 122.508
     - 122.508
   * - ``ts_time_frac[31:0]``
     - input
     - south
     - M5
     - 32
     - 122.604
     - 125.580
   * - ``ts_step_strobe``
     - input
     - south
     - M5
     - 1
     - 125.676
     - 125.676
   * - ``ts_step_code[1:0]``
     - input
     - south
     - M5
     - 2
     - 125.772
     - 125.868
   * - ``ts_rst_n``
     - input
     - south
     - M5
     - 1
     - 125.964
     - 125.964
   * - ``clk``
     - input
     - south
     - M5
     - 1
     - 133.932
     - 133.932
   * - ``rst_n``
     - input
     - south
     - M5
     - 1
     - 134.028
     - 134.028
   * - ``scan_mode``
     - input
     - south
     - M5
     - 1
     - 185.004
     - 185.004
   * - ``scan_out[9:0]``
     - output
     - south
     - M5
     - 10
     - 185.100
     - 185.964
   * - ``scan_en``
     - input
     - south
     - M5
     - 1
     - 186.060
     - 186.060
   * - ``scan_in[9:0]``
     - input
     - south
     - M5
     - 10
     - 186.156
     - 187.020
   * - ``rel1_handle[19:0]``
     - output
     - east
     - M4
     - 20
     - 96.780
     - 101.292
   * - ``rel1_valid``
     - output
     - east
     - M4
     - 1
     - 96.876
     - 96.876
   * - ``rel1_status[1:0]``
     - output
     - east
     - M4
     - 2
     - 96.972
     - 97.068
   * - ``rel1_ready``
     - input
     - east
     - M4
     - 1
     - 97.164
     - 97.164
   * - ``rel1_queue[9:0]``
     - output
     - east
     - M4
     - 10
     - 97.260
     - 98.124
   * - ``rel1_length[13:0]``
     - output
     - east
     - M4
     - 14
     - 98.220
     - 99.468
   * - ``rel0_handle[19:0]``
     - output
     - east
     - M4
     - 20
     - 123.852
     - 128.364
   * - ``rel0_length[13:0]``
     - output
     - east
     - M4
     - 14
     - 123.948
     - 128.172
   * - ``rel0_queue[9:0]``
     - output
     - east
     - M4
     - 10
     - 124.044
     - 127.980
   * - ``rel0_status[1:0]``
     - output
     - east
     - M4
     - 2
     - 124.236
     - 127.404
   * - ``rel0_valid``
     - output
     - east
     - M4
     - 1
     - 126.060
     - 126.060
   * - ``rel0_ready``
     - input
     - east
     - M4
     - 1
     - 126.444
     - 126.444

Every pin
---------

.. csv-table::
   :header: "Pin", "Edge", "Layer", "Position (um)"

   "``enq_handle[0]``", "west", "M4", "105.612"
   "``enq_length[4]``", "west", "M4", "105.708"
   "``enq_queue[0]``", "west", "M4", "105.804"
   "``enq_time[4]``", "west", "M4", "105.900"
   "``enq_time[36]``", "west", "M4", "105.996"
   "``enq_length[13]``", "west", "M4", "106.092"
   "``enq_length[0]``", "west", "M4", "106.188"
   "``enq_valid``", "west", "M4", "106.284"
   "``enq_time[5]``", "west", "M4", "106.380"
   "``enq_time[3]``", "west", "M4", "106.476"
   "``enq_time[34]``", "west", "M4", "106.572"
   "``enq_time[26]``", "west", "M4", "106.668"
   "``enq_time[15]``", "west", "M4", "106.764"
   "``enq_queue[3]``", "west", "M4", "106.860"
   "``enq_length[7]``", "west", "M4", "106.956"
   "``enq_length[1]``", "west", "M4", "107.052"
   "``enq_handle[19]``", "west", "M4", "107.148"
   "``enq_handle[6]``", "west", "M4", "107.244"
   "``enq_handle[2]``", "west", "M4", "107.340"
   "``enq_handle[15]``", "west", "M4", "107.436"
   "``enq_time[9]``", "west", "M4", "107.532"
   "``enq_time[29]``", "west", "M4", "107.628"
   "``enq_time[45]``", "west", "M4", "107.724"
   "``enq_time[40]``", "west", "M4", "107.820"
   "``enq_time[37]``", "west", "M4", "107.916"
   "``enq_time[33]``", "west", "M4", "108.012"
   "``enq_time[2]``", "west", "M4", "108.108"
   "``enq_time[10]``", "west", "M4", "108.204"
   "``enq_time[22]``", "west", "M4", "108.300"
   "``enq_time[19]``", "west", "M4", "108.396"
   "``enq_length[8]``", "west", "M4", "108.492"
   "``enq_time[11]``", "west", "M4", "108.588"
   "``enq_ready``", "west", "M4", "108.684"
   "``enq_queue[7]``", "west", "M4", "108.780"
   "``enq_queue[4]``", "west", "M4", "108.876"
   "``enq_queue[1]``", "west", "M4", "108.972"
   "``enq_time[38]``", "west", "M4", "109.068"
   "``enq_length[5]``", "west", "M4", "109.164"
   "``enq_length[2]``", "west", "M4", "109.260"
   "``enq_length[12]``", "west", "M4", "109.356"
   "``enq_time[44]``", "west", "M4", "109.452"
   "``enq_handle[7]``", "west", "M4", "109.548"
   "``enq_handle[4]``", "west", "M4", "109.644"
   "``enq_handle[1]``", "west", "M4", "109.740"
   "``enq_handle[17]``", "west", "M4", "109.836"
   "``enq_handle[14]``", "west", "M4", "109.932"
   "``enq_handle[11]``", "west", "M4", "110.028"
   "``enq_queue[6]``", "west", "M4", "110.124"
   "``enq_time[8]``", "west", "M4", "110.220"
   "``enq_time[6]``", "west", "M4", "110.316"
   "``enq_time[13]``", "west", "M4", "110.412"
   "``enq_time[46]``", "west", "M4", "110.508"
   "``enq_time[30]``", "west", "M4", "110.604"
   "``enq_queue[5]``", "west", "M4", "110.700"
   "``enq_time[17]``", "west", "M4", "110.796"
   "``enq_length[6]``", "west", "M4", "110.892"
   "``enq_time[27]``", "west", "M4", "110.988"
   "``enq_length[10]``", "west", "M4", "111.084"
   "``enq_time[20]``", "west", "M4", "111.180"
   "``enq_queue[9]``", "west", "M4", "111.276"
   "``enq_handle[16]``", "west", "M4", "111.372"
   "``enq_handle[12]``", "west", "M4", "111.468"
   "``enq_length[9]``", "west", "M4", "111.564"
   "``enq_handle[8]``", "west", "M4", "111.660"
   "``enq_time[43]``", "west", "M4", "111.756"
   "``enq_time[18]``", "west", "M4", "111.852"
   "``enq_length[3]``", "west", "M4", "111.948"
   "``enq_time[35]``", "west", "M4", "112.044"
   "``enq_handle[9]``", "west", "M4", "112.140"
   "``enq_handle[5]``", "west", "M4", "112.236"
   "``enq_time[14]``", "west", "M4", "112.332"
   "``enq_time[24]``", "west", "M4", "112.428"
   "``enq_time[39]``", "west", "M4", "112.524"
   "``enq_handle[10]``", "west", "M4", "112.620"
   "``enq_time[41]``", "west", "M4", "112.716"
   "``enq_handle[13]``", "west", "M4", "112.812"
   "``enq_time[16]``", "west", "M4", "112.908"
   "``enq_time[47]``", "west", "M4", "113.004"
   "``enq_time[28]``", "west", "M4", "113.100"
   "``enq_handle[18]``", "west", "M4", "113.196"
   "``enq_length[11]``", "west", "M4", "113.292"
   "``enq_time[23]``", "west", "M4", "113.388"
   "``enq_handle[3]``", "west", "M4", "113.484"
   "``enq_queue[8]``", "west", "M4", "113.580"
   "``enq_time[31]``", "west", "M4", "113.676"
   "``enq_time[12]``", "west", "M4", "113.772"
   "``enq_time[25]``", "west", "M4", "113.868"
   "``enq_time[42]``", "west", "M4", "113.964"
   "``enq_time[1]``", "west", "M4", "114.060"
   "``enq_time[7]``", "west", "M4", "114.156"
   "``enq_queue[2]``", "west", "M4", "114.252"
   "``enq_time[32]``", "west", "M4", "114.348"
   "``enq_time[0]``", "west", "M4", "114.444"
   "``enq_time[21]``", "west", "M4", "114.540"
   "``ahb_htrans[0]``", "south", "M5", "10.764"
   "``ahb_haddr[0]``", "south", "M5", "77.484"
   "``ahb_hwrite``", "south", "M5", "77.580"
   "``ahb_hwdata[9]``", "south", "M5", "77.676"
   "``ahb_hwdata[8]``", "south", "M5", "77.772"
   "``ahb_hwdata[7]``", "south", "M5", "77.868"
   "``ahb_hwdata[6]``", "south", "M5", "77.964"
   "``ahb_hwdata[5]``", "south", "M5", "78.060"
   "``ahb_hwdata[4]``", "south", "M5", "78.156"
   "``ahb_hwdata[3]``", "south", "M5", "78.252"
   "``ahb_hwdata[31]``", "south", "M5", "78.348"
   "``ahb_hwdata[30]``", "south", "M5", "78.444"
   "``ahb_hwdata[2]``", "south", "M5", "78.540"
   "``ahb_hwdata[29]``", "south", "M5", "78.636"
   "``ahb_hwdata[28]``", "south", "M5", "78.732"
   "``ahb_hwdata[27]``", "south", "M5", "78.828"
   "``ahb_hwdata[26]``", "south", "M5", "78.924"
   "``ahb_hwdata[25]``", "south", "M5", "79.020"
   "``ahb_hwdata[24]``", "south", "M5", "79.116"
   "``ahb_hwdata[23]``", "south", "M5", "79.212"
   "``ahb_hwdata[22]``", "south", "M5", "79.308"
   "``ahb_hwdata[21]``", "south", "M5", "79.404"
   "``ahb_hwdata[20]``", "south", "M5", "79.500"
   "``ahb_hwdata[1]``", "south", "M5", "79.596"
   "``ahb_hwdata[19]``", "south", "M5", "79.692"
   "``ahb_hwdata[18]``", "south", "M5", "79.788"
   "``ahb_hwdata[17]``", "south", "M5", "79.884"
   "``ahb_hwdata[16]``", "south", "M5", "79.980"
   "``ahb_hwdata[15]``", "south", "M5", "80.076"
   "``ahb_hwdata[14]``", "south", "M5", "80.172"
   "``ahb_hwdata[13]``", "south", "M5", "80.268"
   "``ahb_hwdata[12]``", "south", "M5", "80.364"
   "``ahb_hwdata[11]``", "south", "M5", "80.460"
   "``ahb_hwdata[10]``", "south", "M5", "80.556"
   "``ahb_hwdata[0]``", "south", "M5", "80.652"
   "``ahb_htrans[1]``", "south", "M5", "80.748"
   "``ahb_hsize[2]``", "south", "M5", "80.844"
   "``ahb_hsize[1]``", "south", "M5", "80.940"
   "``ahb_hsize[0]``", "south", "M5", "81.036"
   "``ahb_hsel``", "south", "M5", "81.132"
   "``ahb_hresp``", "south", "M5", "81.228"
   "``ahb_hresetn``", "south", "M5", "81.324"
   "``ahb_hreadyout``", "south", "M5", "81.420"
   "``ahb_hready``", "south", "M5", "81.516"
   "``ahb_hrdata[9]``", "south", "M5", "81.612"
   "``ahb_hrdata[8]``", "south", "M5", "81.708"
   "``ahb_hrdata[7]``", "south", "M5", "81.804"
   "``ahb_hrdata[6]``", "south", "M5", "81.900"
   "``ahb_hrdata[5]``", "south", "M5", "81.996"
   "``ahb_hrdata[4]``", "south", "M5", "82.092"
   "``ahb_hrdata[3]``", "south", "M5", "82.188"
   "``ahb_hrdata[31]``", "south", "M5", "82.284"
   "``ahb_hrdata[30]``", "south", "M5", "82.380"
   "``ahb_hrdata[2]``", "south", "M5", "82.476"
   "``ahb_hrdata[29]``", "south", "M5", "82.572"
   "``ahb_hrdata[28]``", "south", "M5", "82.668"
   "``ahb_hrdata[27]``", "south", "M5", "82.764"
   "``ahb_hrdata[26]``", "south", "M5", "82.860"
   "``ahb_hrdata[25]``", "south", "M5", "82.956"
   "``ahb_hrdata[24]``", "south", "M5", "83.052"
   "``ahb_hrdata[23]``", "south", "M5", "83.148"
   "``ahb_hrdata[22]``", "south", "M5", "83.244"
   "``ahb_hrdata[21]``", "south", "M5", "83.340"
   "``ahb_hrdata[20]``", "south", "M5", "83.436"
   "``ahb_hrdata[1]``", "south", "M5", "83.532"
   "``ahb_hrdata[19]``", "south", "M5", "83.628"
   "``ahb_hrdata[18]``", "south", "M5", "83.724"
   "``ahb_hrdata[17]``", "south", "M5", "83.820"
   "``ahb_hrdata[16]``", "south", "M5", "83.916"
   "``ahb_hrdata[15]``", "south", "M5", "84.012"
   "``ahb_hrdata[14]``", "south", "M5", "84.108"
   "``ahb_hrdata[13]``", "south", "M5", "84.204"
   "``ahb_hrdata[12]``", "south", "M5", "84.300"
   "``ahb_hrdata[11]``", "south", "M5", "84.396"
   "``ahb_hrdata[10]``", "south", "M5", "84.492"
   "``ahb_hrdata[0]``", "south", "M5", "84.588"
   "``ahb_hclk``", "south", "M5", "84.684"
   "``ahb_haddr[9]``", "south", "M5", "84.780"
   "``ahb_haddr[8]``", "south", "M5", "84.876"
   "``ahb_haddr[7]``", "south", "M5", "84.972"
   "``ahb_haddr[6]``", "south", "M5", "85.068"
   "``ahb_haddr[5]``", "south", "M5", "85.164"
   "``ahb_haddr[4]``", "south", "M5", "85.260"
   "``ahb_haddr[3]``", "south", "M5", "85.356"
   "``ahb_haddr[2]``", "south", "M5", "85.452"
   "``ahb_haddr[1]``", "south", "M5", "85.548"
   "``ahb_haddr[11]``", "south", "M5", "85.644"
   "``ahb_haddr[10]``", "south", "M5", "85.740"
   "``ts_clk``", "south", "M5", "116.268"
   "``ts_time_ns[9]``", "south", "M5", "116.364"
   "``ts_time_ns[8]``", "south", "M5", "116.460"
   "``ts_time_ns[7]``", "south", "M5", "116.556"
   "``ts_time_ns[6]``", "south", "M5", "116.652"
   "``ts_time_ns[63]``", "south", "M5", "116.748"
   "``ts_time_ns[62]``", "south", "M5", "116.844"
   "``ts_time_ns[61]``", "south", "M5", "116.940"
   "``ts_time_ns[60]``", "south", "M5", "117.036"
   "``ts_time_ns[5]``", "south", "M5", "117.132"
   "``ts_time_ns[59]``", "south", "M5", "117.228"
   "``ts_time_ns[58]``", "south", "M5", "117.324"
   "``ts_time_ns[57]``", "south", "M5", "117.420"
   "``ts_time_ns[56]``", "south", "M5", "117.516"
   "``ts_time_ns[55]``", "south", "M5", "117.612"
   "``ts_time_ns[54]``", "south", "M5", "117.708"
   "``ts_time_ns[53]``", "south", "M5", "117.804"
   "``ts_time_ns[52]``", "south", "M5", "117.900"
   "``ts_time_ns[51]``", "south", "M5", "117.996"
   "``ts_time_ns[50]``", "south", "M5", "118.092"
   "``ts_time_ns[4]``", "south", "M5", "118.188"
   "``ts_time_ns[49]``", "south", "M5", "118.284"
   "``ts_time_ns[48]``", "south", "M5", "118.380"
   "``ts_time_ns[47]``", "south", "M5", "118.476"
   "``ts_time_ns[46]``", "south", "M5", "118.572"
   "``ts_time_ns[45]``", "south", "M5", "118.668"
   "``ts_time_ns[44]``", "south", "M5", "118.764"
   "``ts_time_ns[43]``", "south", "M5", "118.860"
   "``ts_time_ns[42]``", "south", "M5", "118.956"
   "``ts_time_ns[41]``", "south", "M5", "119.052"
   "``ts_time_ns[40]``", "south", "M5", "119.148"
   "``ts_time_ns[3]``", "south", "M5", "119.244"
   "``ts_time_ns[39]``", "south", "M5", "119.340"
   "``ts_time_ns[38]``", "south", "M5", "119.436"
   "``ts_time_ns[37]``", "south", "M5", "119.532"
   "``ts_time_ns[36]``", "south", "M5", "119.628"
   "``ts_time_ns[35]``", "south", "M5", "119.724"
   "``ts_time_ns[34]``", "south", "M5", "119.820"
   "``ts_time_ns[33]``", "south", "M5", "119.916"
   "``ts_time_ns[32]``", "south", "M5", "120.012"
   "``ts_time_ns[31]``", "south", "M5", "120.108"
   "``ts_time_ns[30]``", "south", "M5", "120.204"
   "``ts_time_ns[2]``", "south", "M5", "120.300"
   "``ts_time_ns[29]``", "south", "M5", "120.396"
   "``ts_time_ns[28]``", "south", "M5", "120.492"
   "``ts_time_ns[27]``", "south", "M5", "120.588"
   "``ts_time_ns[26]``", "south", "M5", "120.684"
   "``ts_time_ns[25]``", "south", "M5", "120.780"
   "``ts_time_ns[24]``", "south", "M5", "120.876"
   "``ts_time_ns[23]``", "south", "M5", "120.972"
   "``ts_time_ns[22]``", "south", "M5", "121.068"
   "``ts_time_ns[21]``", "south", "M5", "121.164"
   "``ts_time_ns[20]``", "south", "M5", "121.260"
   "``ts_time_ns[1]``", "south", "M5", "121.356"
   "``ts_time_ns[19]``", "south", "M5", "121.452"
   "``ts_time_ns[18]``", "south", "M5", "121.548"
   "``ts_time_ns[17]``", "south", "M5", "121.644"
   "``ts_time_ns[16]``", "south", "M5", "121.740"
   "``ts_time_ns[15]``", "south", "M5", "121.836"
   "``ts_time_ns[14]``", "south", "M5", "121.932"
   "``ts_time_ns[13]``", "south", "M5", "122.028"
   "``ts_time_ns[12]``", "south", "M5", "122.124"
   "``ts_time_ns[11]``", "south", "M5", "122.220"
   "``ts_time_ns[10]``", "south", "M5", "122.316"
   "``ts_time_ns[0]``", "south", "M5", "122.412"
   "``ts_time_load``", "south", "M5", "122.508"
   "``ts_time_frac[9]``", "south", "M5", "122.604"
   "``ts_time_frac[8]``", "south", "M5", "122.700"
   "``ts_time_frac[7]``", "south", "M5", "122.796"
   "``ts_time_frac[6]``", "south", "M5", "122.892"
   "``ts_time_frac[5]``", "south", "M5", "122.988"
   "``ts_time_frac[4]``", "south", "M5", "123.084"
   "``ts_time_frac[3]``", "south", "M5", "123.180"
   "``ts_time_frac[31]``", "south", "M5", "123.276"
   "``ts_time_frac[30]``", "south", "M5", "123.372"
   "``ts_time_frac[2]``", "south", "M5", "123.468"
   "``ts_time_frac[29]``", "south", "M5", "123.564"
   "``ts_time_frac[28]``", "south", "M5", "123.660"
   "``ts_time_frac[27]``", "south", "M5", "123.756"
   "``ts_time_frac[26]``", "south", "M5", "123.852"
   "``ts_time_frac[25]``", "south", "M5", "123.948"
   "``ts_time_frac[24]``", "south", "M5", "124.044"
   "``ts_time_frac[23]``", "south", "M5", "124.140"
   "``ts_time_frac[22]``", "south", "M5", "124.236"
   "``ts_time_frac[21]``", "south", "M5", "124.332"
   "``ts_time_frac[20]``", "south", "M5", "124.428"
   "``ts_time_frac[1]``", "south", "M5", "124.524"
   "``ts_time_frac[19]``", "south", "M5", "124.620"
   "``ts_time_frac[18]``", "south", "M5", "124.716"
   "``ts_time_frac[17]``", "south", "M5", "124.812"
   "``ts_time_frac[16]``", "south", "M5", "124.908"
   "``ts_time_frac[15]``", "south", "M5", "125.004"
   "``ts_time_frac[14]``", "south", "M5", "125.100"
   "``ts_time_frac[13]``", "south", "M5", "125.196"
   "``ts_time_frac[12]``", "south", "M5", "125.292"
   "``ts_time_frac[11]``", "south", "M5", "125.388"
   "``ts_time_frac[10]``", "south", "M5", "125.484"
   "``ts_time_frac[0]``", "south", "M5", "125.580"
   "``ts_step_strobe``", "south", "M5", "125.676"
   "``ts_step_code[1]``", "south", "M5", "125.772"
   "``ts_step_code[0]``", "south", "M5", "125.868"
   "``ts_rst_n``", "south", "M5", "125.964"
   "``clk``", "south", "M5", "133.932"
   "``rst_n``", "south", "M5", "134.028"
   "``scan_mode``", "south", "M5", "185.004"
   "``scan_out[1]``", "south", "M5", "185.100"
   "``scan_out[8]``", "south", "M5", "185.196"
   "``scan_out[5]``", "south", "M5", "185.292"
   "``scan_out[7]``", "south", "M5", "185.388"
   "``scan_out[4]``", "south", "M5", "185.484"
   "``scan_out[0]``", "south", "M5", "185.580"
   "``scan_out[3]``", "south", "M5", "185.676"
   "``scan_out[6]``", "south", "M5", "185.772"
   "``scan_out[9]``", "south", "M5", "185.868"
   "``scan_out[2]``", "south", "M5", "185.964"
   "``scan_en``", "south", "M5", "186.060"
   "``scan_in[0]``", "south", "M5", "186.156"
   "``scan_in[1]``", "south", "M5", "186.252"
   "``scan_in[2]``", "south", "M5", "186.348"
   "``scan_in[3]``", "south", "M5", "186.444"
   "``scan_in[4]``", "south", "M5", "186.540"
   "``scan_in[5]``", "south", "M5", "186.636"
   "``scan_in[6]``", "south", "M5", "186.732"
   "``scan_in[7]``", "south", "M5", "186.828"
   "``scan_in[8]``", "south", "M5", "186.924"
   "``scan_in[9]``", "south", "M5", "187.020"
   "``rel1_handle[0]``", "east", "M4", "96.780"
   "``rel1_valid``", "east", "M4", "96.876"
   "``rel1_status[1]``", "east", "M4", "96.972"
   "``rel1_status[0]``", "east", "M4", "97.068"
   "``rel1_ready``", "east", "M4", "97.164"
   "``rel1_queue[9]``", "east", "M4", "97.260"
   "``rel1_queue[8]``", "east", "M4", "97.356"
   "``rel1_queue[7]``", "east", "M4", "97.452"
   "``rel1_queue[6]``", "east", "M4", "97.548"
   "``rel1_queue[5]``", "east", "M4", "97.644"
   "``rel1_queue[4]``", "east", "M4", "97.740"
   "``rel1_queue[3]``", "east", "M4", "97.836"
   "``rel1_queue[2]``", "east", "M4", "97.932"
   "``rel1_queue[1]``", "east", "M4", "98.028"
   "``rel1_queue[0]``", "east", "M4", "98.124"
   "``rel1_length[9]``", "east", "M4", "98.220"
   "``rel1_length[8]``", "east", "M4", "98.316"
   "``rel1_length[7]``", "east", "M4", "98.412"
   "``rel1_length[6]``", "east", "M4", "98.508"
   "``rel1_length[5]``", "east", "M4", "98.604"
   "``rel1_length[4]``", "east", "M4", "98.700"
   "``rel1_length[3]``", "east", "M4", "98.796"
   "``rel1_length[2]``", "east", "M4", "98.892"
   "``rel1_length[1]``", "east", "M4", "98.988"
   "``rel1_length[13]``", "east", "M4", "99.084"
   "``rel1_length[12]``", "east", "M4", "99.180"
   "``rel1_length[11]``", "east", "M4", "99.276"
   "``rel1_length[10]``", "east", "M4", "99.372"
   "``rel1_length[0]``", "east", "M4", "99.468"
   "``rel1_handle[9]``", "east", "M4", "99.564"
   "``rel1_handle[8]``", "east", "M4", "99.660"
   "``rel1_handle[7]``", "east", "M4", "99.756"
   "``rel1_handle[6]``", "east", "M4", "99.852"
   "``rel1_handle[5]``", "east", "M4", "99.948"
   "``rel1_handle[4]``", "east", "M4", "100.044"
   "``rel1_handle[3]``", "east", "M4", "100.140"
   "``rel1_handle[2]``", "east", "M4", "100.236"
   "``rel1_handle[1]``", "east", "M4", "100.332"
   "``rel1_handle[19]``", "east", "M4", "100.428"
   "``rel1_handle[18]``", "east", "M4", "100.524"
   "``rel1_handle[17]``", "east", "M4", "100.620"
   "``rel1_handle[16]``", "east", "M4", "100.716"
   "``rel1_handle[15]``", "east", "M4", "100.812"
   "``rel1_handle[14]``", "east", "M4", "100.908"
   "``rel1_handle[13]``", "east", "M4", "101.004"
   "``rel1_handle[12]``", "east", "M4", "101.100"
   "``rel1_handle[11]``", "east", "M4", "101.196"
   "``rel1_handle[10]``", "east", "M4", "101.292"
   "``rel0_handle[2]``", "east", "M4", "123.852"
   "``rel0_length[13]``", "east", "M4", "123.948"
   "``rel0_queue[2]``", "east", "M4", "124.044"
   "``rel0_length[8]``", "east", "M4", "124.140"
   "``rel0_status[1]``", "east", "M4", "124.236"
   "``rel0_handle[6]``", "east", "M4", "124.332"
   "``rel0_queue[0]``", "east", "M4", "124.428"
   "``rel0_handle[18]``", "east", "M4", "124.524"
   "``rel0_handle[8]``", "east", "M4", "124.620"
   "``rel0_handle[13]``", "east", "M4", "124.716"
   "``rel0_length[4]``", "east", "M4", "124.812"
   "``rel0_queue[6]``", "east", "M4", "124.908"
   "``rel0_length[6]``", "east", "M4", "125.004"
   "``rel0_length[3]``", "east", "M4", "125.100"
   "``rel0_handle[10]``", "east", "M4", "125.196"
   "``rel0_length[7]``", "east", "M4", "125.292"
   "``rel0_length[11]``", "east", "M4", "125.388"
   "``rel0_queue[1]``", "east", "M4", "125.484"
   "``rel0_handle[3]``", "east", "M4", "125.580"
   "``rel0_queue[5]``", "east", "M4", "125.676"
   "``rel0_handle[9]``", "east", "M4", "125.772"
   "``rel0_queue[9]``", "east", "M4", "125.868"
   "``rel0_handle[15]``", "east", "M4", "125.964"
   "``rel0_valid``", "east", "M4", "126.060"
   "``rel0_handle[11]``", "east", "M4", "126.156"
   "``rel0_handle[14]``", "east", "M4", "126.252"
   "``rel0_handle[17]``", "east", "M4", "126.348"
   "``rel0_ready``", "east", "M4", "126.444"
   "``rel0_queue[4]``", "east", "M4", "126.540"
   "``rel0_handle[7]``", "east", "M4", "126.636"
   "``rel0_length[0]``", "east", "M4", "126.732"
   "``rel0_length[12]``", "east", "M4", "126.828"
   "``rel0_length[2]``", "east", "M4", "126.924"
   "``rel0_length[5]``", "east", "M4", "127.020"
   "``rel0_length[1]``", "east", "M4", "127.116"
   "``rel0_queue[3]``", "east", "M4", "127.212"
   "``rel0_queue[7]``", "east", "M4", "127.308"
   "``rel0_status[0]``", "east", "M4", "127.404"
   "``rel0_handle[12]``", "east", "M4", "127.500"
   "``rel0_handle[16]``", "east", "M4", "127.596"
   "``rel0_handle[1]``", "east", "M4", "127.692"
   "``rel0_handle[5]``", "east", "M4", "127.788"
   "``rel0_length[9]``", "east", "M4", "127.884"
   "``rel0_queue[8]``", "east", "M4", "127.980"
   "``rel0_handle[19]``", "east", "M4", "128.076"
   "``rel0_length[10]``", "east", "M4", "128.172"
   "``rel0_handle[4]``", "east", "M4", "128.268"
   "``rel0_handle[0]``", "east", "M4", "128.364"
