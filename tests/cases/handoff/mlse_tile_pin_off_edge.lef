# Test input: the tile LEF with smp_valid moved to the south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mlse_tile
  FOREIGN mlse_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 88.56 BY 88.56 ;
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 88.476 2.232 88.56 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 88.476 0.792 88.56 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 88.476 2.04 88.56 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 88.476 2.136 88.56 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.92 88.476 1.944 88.56 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.824 88.476 1.848 88.56 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.632 88.476 1.656 88.56 ;
    END
  END cfg_addr[6]
  PIN cfg_rd_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 88.476 9.624 88.56 ;
    END
  END cfg_rd_data[0]
  PIN cfg_rd_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.352 88.476 8.376 88.56 ;
    END
  END cfg_rd_data[1]
  PIN cfg_rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.408 88.476 9.432 88.56 ;
    END
  END cfg_rd_data[2]
  PIN cfg_rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.216 88.476 9.24 88.56 ;
    END
  END cfg_rd_data[3]
  PIN cfg_rd_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.024 88.476 9.048 88.56 ;
    END
  END cfg_rd_data[4]
  PIN cfg_rd_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.848 88.476 10.872 88.56 ;
    END
  END cfg_rd_data[5]
  PIN cfg_rd_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 88.476 8.184 88.56 ;
    END
  END cfg_rd_data[6]
  PIN cfg_rd_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.256 88.476 8.28 88.56 ;
    END
  END cfg_rd_data[7]
  PIN cfg_wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.96 88.476 0.984 88.56 ;
    END
  END cfg_wr_data[0]
  PIN cfg_wr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 88.476 1.176 88.56 ;
    END
  END cfg_wr_data[1]
  PIN cfg_wr_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 88.476 1.272 88.56 ;
    END
  END cfg_wr_data[2]
  PIN cfg_wr_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.728 88.476 1.752 88.56 ;
    END
  END cfg_wr_data[3]
  PIN cfg_wr_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 88.476 1.368 88.56 ;
    END
  END cfg_wr_data[4]
  PIN cfg_wr_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.864 88.476 0.888 88.56 ;
    END
  END cfg_wr_data[5]
  PIN cfg_wr_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.536 88.476 1.56 88.56 ;
    END
  END cfg_wr_data[6]
  PIN cfg_wr_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.44 88.476 1.464 88.56 ;
    END
  END cfg_wr_data[7]
  PIN cfg_wr_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 88.476 1.08 88.56 ;
    END
  END cfg_wr_en
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 88.476 85.272 88.56 ;
    END
  END clk
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 32.928 88.56 32.952 ;
    END
  END dec_data[0]
  PIN dec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 7.488 88.56 7.512 ;
    END
  END dec_data[10]
  PIN dec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 6.816 88.56 6.84 ;
    END
  END dec_data[11]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 32.16 88.56 32.184 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 18.912 88.56 18.936 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 30.144 88.56 30.168 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 31.2 88.56 31.224 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 28.992 88.56 29.016 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 9.408 88.56 9.432 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 17.76 88.56 17.784 ;
    END
  END dec_data[7]
  PIN dec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 16.512 88.56 16.536 ;
    END
  END dec_data[8]
  PIN dec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 8.544 88.56 8.568 ;
    END
  END dec_data[9]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  88.476 8.448 88.56 8.472 ;
    END
  END dec_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 88.476 58.584 88.56 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 88.476 86.808 88.56 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.744 88.476 87.768 88.56 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.648 88.476 87.672 88.56 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.552 88.476 87.576 88.56 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.456 88.476 87.48 88.56 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.36 88.476 87.384 88.56 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.264 88.476 87.288 88.56 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.168 88.476 87.192 88.56 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.072 88.476 87.096 88.56 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.544 88.476 8.568 88.56 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.928 88.476 8.952 88.56 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 88.476 8.664 88.56 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.128 88.476 4.152 88.56 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 88.476 9.72 88.56 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 88.476 10.008 88.56 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 88.476 8.472 88.56 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.792 88.476 9.816 88.56 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.144 0.084 18.168 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.4 0.084 14.424 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.944 0.084 10.968 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.8 0.084 16.824 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.88 0.084 14.904 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.344 0.084 61.368 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.048 0.084 18.072 ;
    END
  END smp_data[7]
  PIN smp_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.64 0.084 8.664 ;
    END
  END smp_first
  PIN smp_swap
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.544 0.084 8.568 ;
    END
  END smp_swap
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.012 0 30.036 0.084 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.449 87.48 82.737 ;
        RECT  1.08 77.049 87.48 77.337 ;
        RECT  1.08 71.649 87.48 71.937 ;
        RECT  1.08 66.249 87.48 66.537 ;
        RECT  1.08 60.849 87.48 61.137 ;
        RECT  1.08 55.449 87.48 55.737 ;
        RECT  1.08 50.049 87.48 50.337 ;
        RECT  1.08 44.649 87.48 44.937 ;
        RECT  1.08 39.249 87.48 39.537 ;
        RECT  1.08 33.849 87.48 34.137 ;
        RECT  1.08 28.449 87.48 28.737 ;
        RECT  1.08 23.049 87.48 23.337 ;
        RECT  1.08 17.649 87.48 17.937 ;
        RECT  1.08 12.249 87.48 12.537 ;
        RECT  1.08 6.849 87.48 7.137 ;
        RECT  1.08 1.449 87.48 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 82.833 87.48 83.121 ;
        RECT  1.08 77.433 87.48 77.721 ;
        RECT  1.08 72.033 87.48 72.321 ;
        RECT  1.08 66.633 87.48 66.921 ;
        RECT  1.08 61.233 87.48 61.521 ;
        RECT  1.08 55.833 87.48 56.121 ;
        RECT  1.08 50.433 87.48 50.721 ;
        RECT  1.08 45.033 87.48 45.321 ;
        RECT  1.08 39.633 87.48 39.921 ;
        RECT  1.08 34.233 87.48 34.521 ;
        RECT  1.08 28.833 87.48 29.121 ;
        RECT  1.08 23.433 87.48 23.721 ;
        RECT  1.08 18.033 87.48 18.321 ;
        RECT  1.08 12.633 87.48 12.921 ;
        RECT  1.08 7.233 87.48 7.521 ;
        RECT  1.08 1.833 87.48 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER LVTP ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER SLVTN ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER SLVTP ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M1 ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M2 ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M3 ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M4 ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M5 ;
     RECT  0 1.057 88.56 88.56 ;
    LAYER M6 ;
     RECT  0 1.057 88.56 88.56 ;
  END
END mlse_tile
END LIBRARY
