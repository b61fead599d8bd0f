# Gate-capture macro abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO gate_capture
  CLASS BLOCK ;
  FOREIGN gate_capture 0 0 ;
  ORIGIN 0 0 ;
  SIZE 300.000 BY 400.000 ;
  SYMMETRY X Y ;

  # Gate inputs, south end of the east edge
  PIN gate_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 9.710 300.000 10.010 ;
    END
  END gate_in[0]

  PIN gate_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 12.430 300.000 12.730 ;
    END
  END gate_in[1]

  PIN gate_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 15.150 300.000 15.450 ;
    END
  END gate_in[2]

  PIN gate_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 17.870 300.000 18.170 ;
    END
  END gate_in[3]

  PIN gate_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 20.590 300.000 20.890 ;
    END
  END gate_in[4]

  PIN gate_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 23.310 300.000 23.610 ;
    END
  END gate_in[5]

  # Clock, control and timestamp, middle of the east edge
  PIN control[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 91.310 300.000 91.610 ;
    END
  END control[0]

  PIN control[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 94.030 300.000 94.330 ;
    END
  END control[1]

  PIN control[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 96.750 300.000 97.050 ;
    END
  END control[2]

  PIN control[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 99.470 300.000 99.770 ;
    END
  END control[3]

  PIN control[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 102.190 300.000 102.490 ;
    END
  END control[4]

  PIN control[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 104.910 300.000 105.210 ;
    END
  END control[5]

  PIN control[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 107.630 300.000 107.930 ;
    END
  END control[6]

  PIN control[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 110.350 300.000 110.650 ;
    END
  END control[7]

  PIN control[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 113.070 300.000 113.370 ;
    END
  END control[8]

  PIN control[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 115.790 300.000 116.090 ;
    END
  END control[9]

  PIN control[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 118.510 300.000 118.810 ;
    END
  END control[10]

  PIN control[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 121.230 300.000 121.530 ;
    END
  END control[11]

  PIN control[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 123.950 300.000 124.250 ;
    END
  END control[12]

  PIN control[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 126.670 300.000 126.970 ;
    END
  END control[13]

  PIN control[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 129.390 300.000 129.690 ;
    END
  END control[14]

  PIN control[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 132.110 300.000 132.410 ;
    END
  END control[15]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2475 ;
    PORT
      LAYER met3 ;
        RECT 298.000 134.830 300.000 135.130 ;
    END
  END clk

  PIN timestamp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 137.550 300.000 137.850 ;
    END
  END timestamp[0]

  PIN timestamp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 140.270 300.000 140.570 ;
    END
  END timestamp[1]

  PIN timestamp[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 142.990 300.000 143.290 ;
    END
  END timestamp[2]

  PIN timestamp[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 145.710 300.000 146.010 ;
    END
  END timestamp[3]

  PIN timestamp[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 148.430 300.000 148.730 ;
    END
  END timestamp[4]

  PIN timestamp[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 151.150 300.000 151.450 ;
    END
  END timestamp[5]

  PIN timestamp[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 153.870 300.000 154.170 ;
    END
  END timestamp[6]

  PIN timestamp[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 156.590 300.000 156.890 ;
    END
  END timestamp[7]

  PIN timestamp[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 159.310 300.000 159.610 ;
    END
  END timestamp[8]

  PIN timestamp[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 162.030 300.000 162.330 ;
    END
  END timestamp[9]

  PIN timestamp[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 164.750 300.000 165.050 ;
    END
  END timestamp[10]

  PIN timestamp[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 167.470 300.000 167.770 ;
    END
  END timestamp[11]

  PIN timestamp[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 170.190 300.000 170.490 ;
    END
  END timestamp[12]

  PIN timestamp[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 172.910 300.000 173.210 ;
    END
  END timestamp[13]

  PIN timestamp[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 175.630 300.000 175.930 ;
    END
  END timestamp[14]

  PIN timestamp[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 178.350 300.000 178.650 ;
    END
  END timestamp[15]

  PIN timestamp[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 181.070 300.000 181.370 ;
    END
  END timestamp[16]

  PIN timestamp[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 183.790 300.000 184.090 ;
    END
  END timestamp[17]

  PIN timestamp[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 186.510 300.000 186.810 ;
    END
  END timestamp[18]

  PIN timestamp[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 189.230 300.000 189.530 ;
    END
  END timestamp[19]

  PIN timestamp[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 191.950 300.000 192.250 ;
    END
  END timestamp[20]

  PIN timestamp[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 194.670 300.000 194.970 ;
    END
  END timestamp[21]

  PIN timestamp[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 197.390 300.000 197.690 ;
    END
  END timestamp[22]

  PIN timestamp[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 200.110 300.000 200.410 ;
    END
  END timestamp[23]

  PIN timestamp[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 202.830 300.000 203.130 ;
    END
  END timestamp[24]

  PIN timestamp[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 205.550 300.000 205.850 ;
    END
  END timestamp[25]

  PIN timestamp[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 208.270 300.000 208.570 ;
    END
  END timestamp[26]

  PIN timestamp[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 210.990 300.000 211.290 ;
    END
  END timestamp[27]

  PIN timestamp[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 213.710 300.000 214.010 ;
    END
  END timestamp[28]

  PIN timestamp[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 216.430 300.000 216.730 ;
    END
  END timestamp[29]

  PIN timestamp[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 219.150 300.000 219.450 ;
    END
  END timestamp[30]

  PIN timestamp[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 221.870 300.000 222.170 ;
    END
  END timestamp[31]

  PIN timestamp[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 224.590 300.000 224.890 ;
    END
  END timestamp[32]

  PIN timestamp[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 227.310 300.000 227.610 ;
    END
  END timestamp[33]

  PIN timestamp[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 230.030 300.000 230.330 ;
    END
  END timestamp[34]

  PIN timestamp[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 232.750 300.000 233.050 ;
    END
  END timestamp[35]

  PIN timestamp[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 235.470 300.000 235.770 ;
    END
  END timestamp[36]

  PIN timestamp[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 238.190 300.000 238.490 ;
    END
  END timestamp[37]

  PIN timestamp[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 240.910 300.000 241.210 ;
    END
  END timestamp[38]

  PIN timestamp[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 243.630 300.000 243.930 ;
    END
  END timestamp[39]

  PIN timestamp[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 246.350 300.000 246.650 ;
    END
  END timestamp[40]

  PIN timestamp[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 249.070 300.000 249.370 ;
    END
  END timestamp[41]

  PIN timestamp[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 251.790 300.000 252.090 ;
    END
  END timestamp[42]

  PIN timestamp[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 254.510 300.000 254.810 ;
    END
  END timestamp[43]

  PIN timestamp[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 257.230 300.000 257.530 ;
    END
  END timestamp[44]

  PIN timestamp[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 259.950 300.000 260.250 ;
    END
  END timestamp[45]

  PIN timestamp[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 262.670 300.000 262.970 ;
    END
  END timestamp[46]

  PIN timestamp[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 265.390 300.000 265.690 ;
    END
  END timestamp[47]

  PIN timestamp[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 268.110 300.000 268.410 ;
    END
  END timestamp[48]

  PIN timestamp[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 270.830 300.000 271.130 ;
    END
  END timestamp[49]

  PIN timestamp[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 273.550 300.000 273.850 ;
    END
  END timestamp[50]

  PIN timestamp[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 276.270 300.000 276.570 ;
    END
  END timestamp[51]

  PIN timestamp[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 278.990 300.000 279.290 ;
    END
  END timestamp[52]

  PIN timestamp[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 281.710 300.000 282.010 ;
    END
  END timestamp[53]

  PIN timestamp[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 284.430 300.000 284.730 ;
    END
  END timestamp[54]

  PIN timestamp[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 287.150 300.000 287.450 ;
    END
  END timestamp[55]

  PIN timestamp[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 289.870 300.000 290.170 ;
    END
  END timestamp[56]

  PIN timestamp[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 292.590 300.000 292.890 ;
    END
  END timestamp[57]

  PIN timestamp[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 295.310 300.000 295.610 ;
    END
  END timestamp[58]

  PIN timestamp[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 298.030 300.000 298.330 ;
    END
  END timestamp[59]

  PIN timestamp[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 300.750 300.000 301.050 ;
    END
  END timestamp[60]

  PIN timestamp[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 303.470 300.000 303.770 ;
    END
  END timestamp[61]

  PIN timestamp[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 306.190 300.000 306.490 ;
    END
  END timestamp[62]

  PIN timestamp[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.891 ;
    PORT
      LAYER met3 ;
        RECT 298.000 308.910 300.000 309.210 ;
    END
  END timestamp[63]

  # Digital supply, met4 stripes joined from the met5 grid above
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 58.500 5.000 61.500 395.000 ;
        RECT 138.500 5.000 141.500 395.000 ;
        RECT 218.500 5.000 221.500 395.000 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 98.500 5.000 101.500 395.000 ;
        RECT 178.500 5.000 181.500 395.000 ;
        RECT 258.500 5.000 261.500 395.000 ;
    END
  END VSS

  # Analog supply, own pins on the south edge
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT 20.000 0.000 26.000 4.000 ;
    END
  END VDDA

  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT 40.000 0.000 46.000 4.000 ;
    END
  END VSSA

  OBS
    LAYER li1 ;
      RECT 0.000 0.000 300.000 400.000 ;
    LAYER met1 ;
      RECT 0.000 0.000 300.000 400.000 ;
    LAYER met2 ;
      RECT 0.000 0.000 300.000 400.000 ;
    LAYER met3 ;
      RECT 0.000 0.000 297.600 400.000 ;
      RECT 297.600 0.000 300.000 9.310 ;
      RECT 297.600 10.410 300.000 12.030 ;
      RECT 297.600 13.130 300.000 14.750 ;
      RECT 297.600 15.850 300.000 17.470 ;
      RECT 297.600 18.570 300.000 20.190 ;
      RECT 297.600 21.290 300.000 22.910 ;
      RECT 297.600 24.010 300.000 90.910 ;
      RECT 297.600 92.010 300.000 93.630 ;
      RECT 297.600 94.730 300.000 96.350 ;
      RECT 297.600 97.450 300.000 99.070 ;
      RECT 297.600 100.170 300.000 101.790 ;
      RECT 297.600 102.890 300.000 104.510 ;
      RECT 297.600 105.610 300.000 107.230 ;
      RECT 297.600 108.330 300.000 109.950 ;
      RECT 297.600 111.050 300.000 112.670 ;
      RECT 297.600 113.770 300.000 115.390 ;
      RECT 297.600 116.490 300.000 118.110 ;
      RECT 297.600 119.210 300.000 120.830 ;
      RECT 297.600 121.930 300.000 123.550 ;
      RECT 297.600 124.650 300.000 126.270 ;
      RECT 297.600 127.370 300.000 128.990 ;
      RECT 297.600 130.090 300.000 131.710 ;
      RECT 297.600 132.810 300.000 134.430 ;
      RECT 297.600 135.530 300.000 137.150 ;
      RECT 297.600 138.250 300.000 139.870 ;
      RECT 297.600 140.970 300.000 142.590 ;
      RECT 297.600 143.690 300.000 145.310 ;
      RECT 297.600 146.410 300.000 148.030 ;
      RECT 297.600 149.130 300.000 150.750 ;
      RECT 297.600 151.850 300.000 153.470 ;
      RECT 297.600 154.570 300.000 156.190 ;
      RECT 297.600 157.290 300.000 158.910 ;
      RECT 297.600 160.010 300.000 161.630 ;
      RECT 297.600 162.730 300.000 164.350 ;
      RECT 297.600 165.450 300.000 167.070 ;
      RECT 297.600 168.170 300.000 169.790 ;
      RECT 297.600 170.890 300.000 172.510 ;
      RECT 297.600 173.610 300.000 175.230 ;
      RECT 297.600 176.330 300.000 177.950 ;
      RECT 297.600 179.050 300.000 180.670 ;
      RECT 297.600 181.770 300.000 183.390 ;
      RECT 297.600 184.490 300.000 186.110 ;
      RECT 297.600 187.210 300.000 188.830 ;
      RECT 297.600 189.930 300.000 191.550 ;
      RECT 297.600 192.650 300.000 194.270 ;
      RECT 297.600 195.370 300.000 196.990 ;
      RECT 297.600 198.090 300.000 199.710 ;
      RECT 297.600 200.810 300.000 202.430 ;
      RECT 297.600 203.530 300.000 205.150 ;
      RECT 297.600 206.250 300.000 207.870 ;
      RECT 297.600 208.970 300.000 210.590 ;
      RECT 297.600 211.690 300.000 213.310 ;
      RECT 297.600 214.410 300.000 216.030 ;
      RECT 297.600 217.130 300.000 218.750 ;
      RECT 297.600 219.850 300.000 221.470 ;
      RECT 297.600 222.570 300.000 224.190 ;
      RECT 297.600 225.290 300.000 226.910 ;
      RECT 297.600 228.010 300.000 229.630 ;
      RECT 297.600 230.730 300.000 232.350 ;
      RECT 297.600 233.450 300.000 235.070 ;
      RECT 297.600 236.170 300.000 237.790 ;
      RECT 297.600 238.890 300.000 240.510 ;
      RECT 297.600 241.610 300.000 243.230 ;
      RECT 297.600 244.330 300.000 245.950 ;
      RECT 297.600 247.050 300.000 248.670 ;
      RECT 297.600 249.770 300.000 251.390 ;
      RECT 297.600 252.490 300.000 254.110 ;
      RECT 297.600 255.210 300.000 256.830 ;
      RECT 297.600 257.930 300.000 259.550 ;
      RECT 297.600 260.650 300.000 262.270 ;
      RECT 297.600 263.370 300.000 264.990 ;
      RECT 297.600 266.090 300.000 267.710 ;
      RECT 297.600 268.810 300.000 270.430 ;
      RECT 297.600 271.530 300.000 273.150 ;
      RECT 297.600 274.250 300.000 275.870 ;
      RECT 297.600 276.970 300.000 278.590 ;
      RECT 297.600 279.690 300.000 281.310 ;
      RECT 297.600 282.410 300.000 284.030 ;
      RECT 297.600 285.130 300.000 286.750 ;
      RECT 297.600 287.850 300.000 289.470 ;
      RECT 297.600 290.570 300.000 292.190 ;
      RECT 297.600 293.290 300.000 294.910 ;
      RECT 297.600 296.010 300.000 297.630 ;
      RECT 297.600 298.730 300.000 300.350 ;
      RECT 297.600 301.450 300.000 303.070 ;
      RECT 297.600 304.170 300.000 305.790 ;
      RECT 297.600 306.890 300.000 308.510 ;
      RECT 297.600 309.610 300.000 400.000 ;
    LAYER met4 ;
      RECT 0.000 0.000 19.600 400.000 ;
      RECT 19.600 4.400 26.400 400.000 ;
      RECT 26.400 0.000 39.600 400.000 ;
      RECT 39.600 4.400 46.400 400.000 ;
      RECT 46.400 0.000 58.100 400.000 ;
      RECT 58.100 0.000 61.900 4.600 ;
      RECT 58.100 395.400 61.900 400.000 ;
      RECT 61.900 0.000 98.100 400.000 ;
      RECT 98.100 0.000 101.900 4.600 ;
      RECT 98.100 395.400 101.900 400.000 ;
      RECT 101.900 0.000 138.100 400.000 ;
      RECT 138.100 0.000 141.900 4.600 ;
      RECT 138.100 395.400 141.900 400.000 ;
      RECT 141.900 0.000 178.100 400.000 ;
      RECT 178.100 0.000 181.900 4.600 ;
      RECT 178.100 395.400 181.900 400.000 ;
      RECT 181.900 0.000 218.100 400.000 ;
      RECT 218.100 0.000 221.900 4.600 ;
      RECT 218.100 395.400 221.900 400.000 ;
      RECT 221.900 0.000 258.100 400.000 ;
      RECT 258.100 0.000 261.900 4.600 ;
      RECT 258.100 395.400 261.900 400.000 ;
      RECT 261.900 0.000 300.000 400.000 ;
  END
END gate_capture

END LIBRARY
