# Views check failing case
#
# The block's abstract with in_valid moved from the south edge to the north edge, where a
# mirrored abstract would have it. scripts/check_views.py must fail on it.
# fde release 1.0
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fde
  FOREIGN fde 0 0 ;
  CLASS BLOCK ;
  SIZE 346.896 BY 69.12 ;
  PIN apb_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.6 0.24 15.624 ;
    END
  END apb_addr[0]
  PIN apb_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.936 0.24 21.96 ;
    END
  END apb_addr[10]
  PIN apb_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.56 0.24 22.584 ;
    END
  END apb_addr[11]
  PIN apb_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.272 0.24 16.296 ;
    END
  END apb_addr[1]
  PIN apb_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.896 0.24 16.92 ;
    END
  END apb_addr[2]
  PIN apb_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.52 0.24 17.544 ;
    END
  END apb_addr[3]
  PIN apb_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.144 0.24 18.168 ;
    END
  END apb_addr[4]
  PIN apb_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.768 0.24 18.792 ;
    END
  END apb_addr[5]
  PIN apb_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.392 0.24 19.416 ;
    END
  END apb_addr[6]
  PIN apb_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.016 0.24 20.04 ;
    END
  END apb_addr[7]
  PIN apb_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.24 20.712 ;
    END
  END apb_addr[8]
  PIN apb_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.312 0.24 21.336 ;
    END
  END apb_addr[9]
  PIN apb_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.184 0.24 23.208 ;
    END
  END apb_enable
  PIN apb_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.808 0.24 23.832 ;
    END
  END apb_rdata[0]
  PIN apb_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.144 0.24 30.168 ;
    END
  END apb_rdata[10]
  PIN apb_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.768 0.24 30.792 ;
    END
  END apb_rdata[11]
  PIN apb_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.392 0.24 31.416 ;
    END
  END apb_rdata[12]
  PIN apb_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.016 0.24 32.04 ;
    END
  END apb_rdata[13]
  PIN apb_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.64 0.24 32.664 ;
    END
  END apb_rdata[14]
  PIN apb_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.264 0.24 33.288 ;
    END
  END apb_rdata[15]
  PIN apb_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.936 0.24 33.96 ;
    END
  END apb_rdata[16]
  PIN apb_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.56 0.24 34.584 ;
    END
  END apb_rdata[17]
  PIN apb_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.184 0.24 35.208 ;
    END
  END apb_rdata[18]
  PIN apb_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.808 0.24 35.832 ;
    END
  END apb_rdata[19]
  PIN apb_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.432 0.24 24.456 ;
    END
  END apb_rdata[1]
  PIN apb_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.432 0.24 36.456 ;
    END
  END apb_rdata[20]
  PIN apb_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.056 0.24 37.08 ;
    END
  END apb_rdata[21]
  PIN apb_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.68 0.24 37.704 ;
    END
  END apb_rdata[22]
  PIN apb_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.352 0.24 38.376 ;
    END
  END apb_rdata[23]
  PIN apb_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.976 0.24 39 ;
    END
  END apb_rdata[24]
  PIN apb_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.6 0.24 39.624 ;
    END
  END apb_rdata[25]
  PIN apb_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.224 0.24 40.248 ;
    END
  END apb_rdata[26]
  PIN apb_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.24 40.872 ;
    END
  END apb_rdata[27]
  PIN apb_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.24 41.496 ;
    END
  END apb_rdata[28]
  PIN apb_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.096 0.24 42.12 ;
    END
  END apb_rdata[29]
  PIN apb_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.104 0.24 25.128 ;
    END
  END apb_rdata[2]
  PIN apb_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.768 0.24 42.792 ;
    END
  END apb_rdata[30]
  PIN apb_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.392 0.24 43.416 ;
    END
  END apb_rdata[31]
  PIN apb_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.728 0.24 25.752 ;
    END
  END apb_rdata[3]
  PIN apb_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.352 0.24 26.376 ;
    END
  END apb_rdata[4]
  PIN apb_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.976 0.24 27 ;
    END
  END apb_rdata[5]
  PIN apb_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.6 0.24 27.624 ;
    END
  END apb_rdata[6]
  PIN apb_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.224 0.24 28.248 ;
    END
  END apb_rdata[7]
  PIN apb_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.848 0.24 28.872 ;
    END
  END apb_rdata[8]
  PIN apb_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.52 0.24 29.544 ;
    END
  END apb_rdata[9]
  PIN apb_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.016 0.24 44.04 ;
    END
  END apb_ready
  PIN apb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.24 44.664 ;
    END
  END apb_sel
  PIN apb_slverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.264 0.24 45.288 ;
    END
  END apb_slverr
  PIN apb_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.888 0.24 45.912 ;
    END
  END apb_wdata[0]
  PIN apb_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.24 52.248 ;
    END
  END apb_wdata[10]
  PIN apb_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.848 0.24 52.872 ;
    END
  END apb_wdata[11]
  PIN apb_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.472 0.24 53.496 ;
    END
  END apb_wdata[12]
  PIN apb_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.24 54.12 ;
    END
  END apb_wdata[13]
  PIN apb_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.24 54.744 ;
    END
  END apb_wdata[14]
  PIN apb_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.344 0.24 55.368 ;
    END
  END apb_wdata[15]
  PIN apb_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.016 0.24 56.04 ;
    END
  END apb_wdata[16]
  PIN apb_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.24 56.664 ;
    END
  END apb_wdata[17]
  PIN apb_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.264 0.24 57.288 ;
    END
  END apb_wdata[18]
  PIN apb_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.24 57.912 ;
    END
  END apb_wdata[19]
  PIN apb_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.512 0.24 46.536 ;
    END
  END apb_wdata[1]
  PIN apb_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.512 0.24 58.536 ;
    END
  END apb_wdata[20]
  PIN apb_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.24 59.16 ;
    END
  END apb_wdata[21]
  PIN apb_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.76 0.24 59.784 ;
    END
  END apb_wdata[22]
  PIN apb_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.432 0.24 60.456 ;
    END
  END apb_wdata[23]
  PIN apb_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.056 0.24 61.08 ;
    END
  END apb_wdata[24]
  PIN apb_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.68 0.24 61.704 ;
    END
  END apb_wdata[25]
  PIN apb_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.304 0.24 62.328 ;
    END
  END apb_wdata[26]
  PIN apb_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.24 62.952 ;
    END
  END apb_wdata[27]
  PIN apb_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.552 0.24 63.576 ;
    END
  END apb_wdata[28]
  PIN apb_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.176 0.24 64.2 ;
    END
  END apb_wdata[29]
  PIN apb_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.184 0.24 47.208 ;
    END
  END apb_wdata[2]
  PIN apb_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.24 64.872 ;
    END
  END apb_wdata[30]
  PIN apb_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.472 0.24 65.496 ;
    END
  END apb_wdata[31]
  PIN apb_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.808 0.24 47.832 ;
    END
  END apb_wdata[3]
  PIN apb_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.432 0.24 48.456 ;
    END
  END apb_wdata[4]
  PIN apb_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.056 0.24 49.08 ;
    END
  END apb_wdata[5]
  PIN apb_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.68 0.24 49.704 ;
    END
  END apb_wdata[6]
  PIN apb_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.304 0.24 50.328 ;
    END
  END apb_wdata[7]
  PIN apb_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.928 0.24 50.952 ;
    END
  END apb_wdata[8]
  PIN apb_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.24 51.624 ;
    END
  END apb_wdata[9]
  PIN apb_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.096 0.24 66.12 ;
    END
  END apb_write
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.424 0 173.448 0.24 ;
    END
  END clk
  PIN in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.24 ;
    END
  END in_i[0]
  PIN in_i[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.656 0 46.68 0.24 ;
    END
  END in_i[10]
  PIN in_i[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.072 0 51.096 0.24 ;
    END
  END in_i[11]
  PIN in_i[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.672 0 6.696 0.24 ;
    END
  END in_i[1]
  PIN in_i[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.088 0 11.112 0.24 ;
    END
  END in_i[2]
  PIN in_i[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.552 0 15.576 0.24 ;
    END
  END in_i[3]
  PIN in_i[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 0 19.992 0.24 ;
    END
  END in_i[4]
  PIN in_i[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 0 24.456 0.24 ;
    END
  END in_i[5]
  PIN in_i[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 0 28.872 0.24 ;
    END
  END in_i[6]
  PIN in_i[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 0 33.336 0.24 ;
    END
  END in_i[7]
  PIN in_i[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 0 37.8 0.24 ;
    END
  END in_i[8]
  PIN in_i[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.24 ;
    END
  END in_i[9]
  PIN in_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.536 0 55.56 0.24 ;
    END
  END in_q[0]
  PIN in_q[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.24 ;
    END
  END in_q[10]
  PIN in_q[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.4 0 104.424 0.24 ;
    END
  END in_q[11]
  PIN in_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.952 0 59.976 0.24 ;
    END
  END in_q[1]
  PIN in_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.24 ;
    END
  END in_q[2]
  PIN in_q[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.832 0 68.856 0.24 ;
    END
  END in_q[3]
  PIN in_q[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 0 73.32 0.24 ;
    END
  END in_q[4]
  PIN in_q[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.76 0 77.784 0.24 ;
    END
  END in_q[5]
  PIN in_q[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 0 82.2 0.24 ;
    END
  END in_q[6]
  PIN in_q[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.64 0 86.664 0.24 ;
    END
  END in_q[7]
  PIN in_q[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 0 91.08 0.24 ;
    END
  END in_q[8]
  PIN in_q[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.24 ;
    END
  END in_q[9]
  PIN in_train
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.816 0 108.84 0.24 ;
    END
  END in_train
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.28 68.88 113.304 69.12 ;
    END
  END in_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.72 0.24 66.744 ;
    END
  END irq
  PIN out_i[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.136 68.88 233.16 69.12 ;
    END
  END out_i[0]
  PIN out_i[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  268.128 68.88 268.152 69.12 ;
    END
  END out_i[10]
  PIN out_i[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  271.632 68.88 271.656 69.12 ;
    END
  END out_i[11]
  PIN out_i[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  275.136 68.88 275.16 69.12 ;
    END
  END out_i[12]
  PIN out_i[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  278.64 68.88 278.664 69.12 ;
    END
  END out_i[13]
  PIN out_i[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  282.144 68.88 282.168 69.12 ;
    END
  END out_i[14]
  PIN out_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  285.648 68.88 285.672 69.12 ;
    END
  END out_i[15]
  PIN out_i[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.64 68.88 236.664 69.12 ;
    END
  END out_i[1]
  PIN out_i[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.096 68.88 240.12 69.12 ;
    END
  END out_i[2]
  PIN out_i[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.6 68.88 243.624 69.12 ;
    END
  END out_i[3]
  PIN out_i[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.104 68.88 247.128 69.12 ;
    END
  END out_i[4]
  PIN out_i[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.608 68.88 250.632 69.12 ;
    END
  END out_i[5]
  PIN out_i[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.112 68.88 254.136 69.12 ;
    END
  END out_i[6]
  PIN out_i[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.616 68.88 257.64 69.12 ;
    END
  END out_i[7]
  PIN out_i[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.12 68.88 261.144 69.12 ;
    END
  END out_i[8]
  PIN out_i[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.624 68.88 264.648 69.12 ;
    END
  END out_i[9]
  PIN out_q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  289.104 68.88 289.128 69.12 ;
    END
  END out_q[0]
  PIN out_q[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  324.144 68.88 324.168 69.12 ;
    END
  END out_q[10]
  PIN out_q[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  327.648 68.88 327.672 69.12 ;
    END
  END out_q[11]
  PIN out_q[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  331.152 68.88 331.176 69.12 ;
    END
  END out_q[12]
  PIN out_q[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  334.656 68.88 334.68 69.12 ;
    END
  END out_q[13]
  PIN out_q[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  338.112 68.88 338.136 69.12 ;
    END
  END out_q[14]
  PIN out_q[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  341.616 68.88 341.64 69.12 ;
    END
  END out_q[15]
  PIN out_q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  292.608 68.88 292.632 69.12 ;
    END
  END out_q[1]
  PIN out_q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  296.112 68.88 296.136 69.12 ;
    END
  END out_q[2]
  PIN out_q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  299.616 68.88 299.64 69.12 ;
    END
  END out_q[3]
  PIN out_q[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  303.12 68.88 303.144 69.12 ;
    END
  END out_q[4]
  PIN out_q[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  306.624 68.88 306.648 69.12 ;
    END
  END out_q[5]
  PIN out_q[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  310.128 68.88 310.152 69.12 ;
    END
  END out_q[6]
  PIN out_q[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  313.632 68.88 313.656 69.12 ;
    END
  END out_q[7]
  PIN out_q[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  317.136 68.88 317.16 69.12 ;
    END
  END out_q[8]
  PIN out_q[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  320.64 68.88 320.664 69.12 ;
    END
  END out_q[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  345.12 68.88 345.144 69.12 ;
    END
  END out_valid
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.728 0.24 13.752 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.352 0.24 14.376 ;
    END
  END presetn
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.976 0.24 15 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.24 2.424 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.648 0.24 3.672 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.272 0.24 4.296 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.896 0.24 4.92 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.52 0.24 5.544 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.24 6.168 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.816 0.24 6.84 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.44 0.24 7.464 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.064 0.24 8.088 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.688 0.24 8.712 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.312 0.24 9.336 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.936 0.24 9.96 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.56 0.24 10.584 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.232 0.24 11.256 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.856 0.24 11.88 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.48 0.24 12.504 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.104 0.24 13.128 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.024 0.24 3.048 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  338.88 1.04 340.08 68.08 ;
        RECT  328.08 1.04 329.28 68.08 ;
        RECT  317.28 1.071 318.48 68.08 ;
        RECT  306.48 1.04 307.68 68.08 ;
        RECT  295.68 1.04 296.88 68.08 ;
        RECT  284.88 1.04 286.08 68.08 ;
        RECT  274.08 1.071 275.28 68.08 ;
        RECT  263.28 1.04 264.48 68.08 ;
        RECT  252.48 1.04 253.68 68.08 ;
        RECT  241.68 1.04 242.88 68.08 ;
        RECT  230.88 1.04 232.08 68.08 ;
        RECT  220.08 1.04 221.28 68.08 ;
        RECT  209.28 1.04 210.48 68.049 ;
        RECT  198.48 1.04 199.68 68.08 ;
        RECT  187.68 1.071 188.88 68.08 ;
        RECT  176.88 1.04 178.08 68.08 ;
        RECT  166.08 1.04 167.28 68.08 ;
        RECT  155.28 1.04 156.48 68.049 ;
        RECT  144.48 1.04 145.68 68.08 ;
        RECT  133.68 1.071 134.88 68.08 ;
        RECT  122.88 1.04 124.08 68.08 ;
        RECT  112.08 1.04 113.28 68.08 ;
        RECT  101.28 1.04 102.48 68.08 ;
        RECT  90.48 1.04 91.68 68.049 ;
        RECT  79.68 1.04 80.88 68.08 ;
        RECT  68.88 1.04 70.08 68.08 ;
        RECT  58.08 1.04 59.28 68.08 ;
        RECT  47.28 1.04 48.48 68.049 ;
        RECT  36.48 1.04 37.68 68.08 ;
        RECT  25.68 1.04 26.88 68.08 ;
        RECT  14.88 1.04 16.08 68.08 ;
        RECT  4.08 1.04 5.28 68.08 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  344.28 1.071 345.48 68.049 ;
        RECT  333.48 1.071 334.68 68.049 ;
        RECT  322.68 1.071 323.88 68.049 ;
        RECT  311.88 1.071 313.08 68.049 ;
        RECT  301.08 1.071 302.28 68.049 ;
        RECT  290.28 1.071 291.48 68.049 ;
        RECT  279.48 1.071 280.68 68.049 ;
        RECT  268.68 1.071 269.88 68.049 ;
        RECT  257.88 1.071 259.08 68.049 ;
        RECT  247.08 1.071 248.28 68.049 ;
        RECT  236.28 1.071 237.48 68.049 ;
        RECT  225.48 1.071 226.68 68.049 ;
        RECT  214.68 1.071 215.88 68.049 ;
        RECT  203.88 1.071 205.08 68.049 ;
        RECT  193.08 1.071 194.28 68.049 ;
        RECT  182.28 1.071 183.48 68.049 ;
        RECT  171.48 1.071 172.68 68.049 ;
        RECT  160.68 1.071 161.88 68.049 ;
        RECT  149.88 1.071 151.08 68.049 ;
        RECT  139.08 1.071 140.28 68.049 ;
        RECT  128.28 1.071 129.48 68.049 ;
        RECT  117.48 1.071 118.68 68.049 ;
        RECT  106.68 1.071 107.88 68.049 ;
        RECT  95.88 1.071 97.08 68.049 ;
        RECT  85.08 1.071 86.28 68.049 ;
        RECT  74.28 1.071 75.48 68.049 ;
        RECT  63.48 1.071 64.68 68.049 ;
        RECT  52.68 1.071 53.88 68.049 ;
        RECT  41.88 1.071 43.08 68.049 ;
        RECT  31.08 1.071 32.28 68.049 ;
        RECT  20.28 1.071 21.48 68.049 ;
        RECT  9.48 1.071 10.68 68.049 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 345.816 69.12 ;
    LAYER LVTP ;
     RECT  0 0 345.816 69.12 ;
    LAYER RVTN ;
     RECT  0 0 345.816 69.12 ;
    LAYER RVTP ;
     RECT  0 0 345.816 69.12 ;
    LAYER SLVTN ;
     RECT  0 0 345.816 69.12 ;
    LAYER SLVTP ;
     RECT  0 0 345.816 69.12 ;
    LAYER M1 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M2 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M3 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M4 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M5 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M6 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M7 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M8 ;
     RECT  0 0 345.816 69.12 ;
    LAYER M9 ;
     RECT  0 0 345.816 69.12 ;
  END
END fde
END LIBRARY
