VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scs_chip
  FOREIGN scs_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2680 BY 2933.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1305 70 1375 140 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1332 140 1402 ;
    END
  END irq
  PIN lnk_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1305 2793 1375 2863 ;
    END
  END lnk_clk
  PIN lnk_d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  495 2793 565 2863 ;
    END
  END lnk_d[0]
  PIN lnk_d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  576 2793 646 2863 ;
    END
  END lnk_d[1]
  PIN lnk_d[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  657 2793 727 2863 ;
    END
  END lnk_d[2]
  PIN lnk_d[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  738 2793 808 2863 ;
    END
  END lnk_d[3]
  PIN lnk_d[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  819 2793 889 2863 ;
    END
  END lnk_d[4]
  PIN lnk_d[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  900 2793 970 2863 ;
    END
  END lnk_d[5]
  PIN lnk_d[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  981 2793 1051 2863 ;
    END
  END lnk_d[6]
  PIN lnk_d[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1062 2793 1132 2863 ;
    END
  END lnk_d[7]
  PIN lnk_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1224 2793 1294 2863 ;
    END
  END lnk_frame
  PIN lnk_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1143 2793 1213 2863 ;
    END
  END lnk_valid
  PIN res_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1386 2793 1456 2863 ;
    END
  END res_clk
  PIN res_d[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1548 2793 1618 2863 ;
    END
  END res_d[0]
  PIN res_d[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1629 2793 1699 2863 ;
    END
  END res_d[1]
  PIN res_d[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1710 2793 1780 2863 ;
    END
  END res_d[2]
  PIN res_d[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1791 2793 1861 2863 ;
    END
  END res_d[3]
  PIN res_d[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1872 2793 1942 2863 ;
    END
  END res_d[4]
  PIN res_d[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1953 2793 2023 2863 ;
    END
  END res_d[5]
  PIN res_d[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2034 2793 2104 2863 ;
    END
  END res_d[6]
  PIN res_d[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2115 2793 2185 2863 ;
    END
  END res_d[7]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1467 2793 1537 2863 ;
    END
  END res_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1035 70 1105 140 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 792 140 862 ;
    END
  END scan_en
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2540 2449 2610 2519 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2540 2287 2610 2357 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2540 2368 2610 2438 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  2540 2530 2610 2600 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 882 140 952 ;
    END
  END test_mode
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  2277 70 2347 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2196 2793 2266 2863 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  414 2793 484 2863 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  2187 70 2257 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2277 2793 2347 2863 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  333 2793 403 2863 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1152 140 1222 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 972 140 1042 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1215 70 1285 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1485 70 1555 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2540 1062 2610 1132 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2540 1242 2610 1312 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1242 140 1312 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  70 1062 140 1132 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1125 70 1195 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1395 70 1465 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2540 972 2610 1042 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2540 1152 2610 1222 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  70 70 2610 2863 ;
    LAYER Metal2 ;
     RECT  70 70 2610 2863 ;
    LAYER Metal3 ;
     RECT  70 70 2610 2863 ;
    LAYER Metal4 ;
     RECT  70 70 2610 2863 ;
    LAYER Metal5 ;
     RECT  70 70 2610 2863 ;
    LAYER TopMetal1 ;
     RECT  70 70 2610 2863 ;
    LAYER TopMetal2 ;
     RECT  70 70 2610 2863 ;
  END
END scs_chip
END LIBRARY
