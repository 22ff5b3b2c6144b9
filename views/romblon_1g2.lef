# Written by flow/scripts/views.tcl from the routed database.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO romblon
  FOREIGN romblon 0 0 ;
  CLASS BLOCK ;
  SIZE 222.48 BY 111.24 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 0 113.496 0.24 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.008 0 109.032 0.24 ;
    END
  END core_rst_n
  PIN pix_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.648 0.24 105.672 ;
    END
  END pix_in_data[0]
  PIN pix_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.976 0.24 93 ;
    END
  END pix_in_data[10]
  PIN pix_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.68 0.24 91.704 ;
    END
  END pix_in_data[11]
  PIN pix_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.432 0.24 90.456 ;
    END
  END pix_in_data[12]
  PIN pix_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.24 89.16 ;
    END
  END pix_in_data[13]
  PIN pix_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.24 87.912 ;
    END
  END pix_in_data[14]
  PIN pix_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.592 0.24 86.616 ;
    END
  END pix_in_data[15]
  PIN pix_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.344 0.24 85.368 ;
    END
  END pix_in_data[16]
  PIN pix_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.048 0.24 84.072 ;
    END
  END pix_in_data[17]
  PIN pix_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.8 0.24 82.824 ;
    END
  END pix_in_data[18]
  PIN pix_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.24 81.528 ;
    END
  END pix_in_data[19]
  PIN pix_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.4 0.24 104.424 ;
    END
  END pix_in_data[1]
  PIN pix_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.256 0.24 80.28 ;
    END
  END pix_in_data[20]
  PIN pix_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.24 78.984 ;
    END
  END pix_in_data[21]
  PIN pix_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.712 0.24 77.736 ;
    END
  END pix_in_data[22]
  PIN pix_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.416 0.24 76.44 ;
    END
  END pix_in_data[23]
  PIN pix_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.24 75.192 ;
    END
  END pix_in_data[24]
  PIN pix_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.872 0.24 73.896 ;
    END
  END pix_in_data[25]
  PIN pix_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.24 72.648 ;
    END
  END pix_in_data[26]
  PIN pix_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.328 0.24 71.352 ;
    END
  END pix_in_data[27]
  PIN pix_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.08 0.24 70.104 ;
    END
  END pix_in_data[28]
  PIN pix_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.784 0.24 68.808 ;
    END
  END pix_in_data[29]
  PIN pix_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.104 0.24 103.128 ;
    END
  END pix_in_data[2]
  PIN pix_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.536 0.24 67.56 ;
    END
  END pix_in_data[30]
  PIN pix_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.24 66.264 ;
    END
  END pix_in_data[31]
  PIN pix_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.992 0.24 65.016 ;
    END
  END pix_in_data[32]
  PIN pix_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.696 0.24 63.72 ;
    END
  END pix_in_data[33]
  PIN pix_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.448 0.24 62.472 ;
    END
  END pix_in_data[34]
  PIN pix_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.152 0.24 61.176 ;
    END
  END pix_in_data[35]
  PIN pix_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.568 0.24 5.592 ;
    END
  END pix_in_data[36]
  PIN pix_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.816 0.24 6.84 ;
    END
  END pix_in_data[37]
  PIN pix_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.112 0.24 8.136 ;
    END
  END pix_in_data[38]
  PIN pix_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.36 0.24 9.384 ;
    END
  END pix_in_data[39]
  PIN pix_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.856 0.24 101.88 ;
    END
  END pix_in_data[3]
  PIN pix_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.656 0.24 10.68 ;
    END
  END pix_in_data[40]
  PIN pix_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.904 0.24 11.928 ;
    END
  END pix_in_data[41]
  PIN pix_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.2 0.24 13.224 ;
    END
  END pix_in_data[42]
  PIN pix_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.448 0.24 14.472 ;
    END
  END pix_in_data[43]
  PIN pix_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.744 0.24 15.768 ;
    END
  END pix_in_data[44]
  PIN pix_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.992 0.24 17.016 ;
    END
  END pix_in_data[45]
  PIN pix_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.24 0.24 18.264 ;
    END
  END pix_in_data[46]
  PIN pix_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.536 0.24 19.56 ;
    END
  END pix_in_data[47]
  PIN pix_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.784 0.24 20.808 ;
    END
  END pix_in_data[48]
  PIN pix_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.08 0.24 22.104 ;
    END
  END pix_in_data[49]
  PIN pix_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.56 0.24 100.584 ;
    END
  END pix_in_data[4]
  PIN pix_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.24 23.352 ;
    END
  END pix_in_data[50]
  PIN pix_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.624 0.24 24.648 ;
    END
  END pix_in_data[51]
  PIN pix_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.872 0.24 25.896 ;
    END
  END pix_in_data[52]
  PIN pix_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.24 27.192 ;
    END
  END pix_in_data[53]
  PIN pix_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.416 0.24 28.44 ;
    END
  END pix_in_data[54]
  PIN pix_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.712 0.24 29.736 ;
    END
  END pix_in_data[55]
  PIN pix_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.96 0.24 30.984 ;
    END
  END pix_in_data[56]
  PIN pix_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.256 0.24 32.28 ;
    END
  END pix_in_data[57]
  PIN pix_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.504 0.24 33.528 ;
    END
  END pix_in_data[58]
  PIN pix_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.8 0.24 34.824 ;
    END
  END pix_in_data[59]
  PIN pix_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.312 0.24 99.336 ;
    END
  END pix_in_data[5]
  PIN pix_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.048 0.24 36.072 ;
    END
  END pix_in_data[60]
  PIN pix_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.344 0.24 37.368 ;
    END
  END pix_in_data[61]
  PIN pix_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.592 0.24 38.616 ;
    END
  END pix_in_data[62]
  PIN pix_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.888 0.24 39.912 ;
    END
  END pix_in_data[63]
  PIN pix_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.136 0.24 41.16 ;
    END
  END pix_in_data[64]
  PIN pix_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.432 0.24 42.456 ;
    END
  END pix_in_data[65]
  PIN pix_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.68 0.24 43.704 ;
    END
  END pix_in_data[66]
  PIN pix_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.976 0.24 45 ;
    END
  END pix_in_data[67]
  PIN pix_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.224 0.24 46.248 ;
    END
  END pix_in_data[68]
  PIN pix_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.52 0.24 47.544 ;
    END
  END pix_in_data[69]
  PIN pix_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.016 0.24 98.04 ;
    END
  END pix_in_data[6]
  PIN pix_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.768 0.24 48.792 ;
    END
  END pix_in_data[70]
  PIN pix_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.24 50.088 ;
    END
  END pix_in_data[71]
  PIN pix_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.768 0.24 96.792 ;
    END
  END pix_in_data[7]
  PIN pix_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.472 0.24 95.496 ;
    END
  END pix_in_data[8]
  PIN pix_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.224 0.24 94.248 ;
    END
  END pix_in_data[9]
  PIN pix_in_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.48 0.24 54.504 ;
    END
  END pix_in_eol
  PIN pix_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.24 52.296 ;
    END
  END pix_in_ready
  PIN pix_in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.24 56.76 ;
    END
  END pix_in_sof
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.944 0.24 58.968 ;
    END
  END pix_in_valid
  PIN pix_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 105.648 222.48 105.672 ;
    END
  END pix_out_data[0]
  PIN pix_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 92.976 222.48 93 ;
    END
  END pix_out_data[10]
  PIN pix_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 91.68 222.48 91.704 ;
    END
  END pix_out_data[11]
  PIN pix_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 90.432 222.48 90.456 ;
    END
  END pix_out_data[12]
  PIN pix_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 89.136 222.48 89.16 ;
    END
  END pix_out_data[13]
  PIN pix_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 87.888 222.48 87.912 ;
    END
  END pix_out_data[14]
  PIN pix_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 86.592 222.48 86.616 ;
    END
  END pix_out_data[15]
  PIN pix_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 85.344 222.48 85.368 ;
    END
  END pix_out_data[16]
  PIN pix_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 84.048 222.48 84.072 ;
    END
  END pix_out_data[17]
  PIN pix_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 82.8 222.48 82.824 ;
    END
  END pix_out_data[18]
  PIN pix_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 81.504 222.48 81.528 ;
    END
  END pix_out_data[19]
  PIN pix_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 104.4 222.48 104.424 ;
    END
  END pix_out_data[1]
  PIN pix_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 80.256 222.48 80.28 ;
    END
  END pix_out_data[20]
  PIN pix_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 78.96 222.48 78.984 ;
    END
  END pix_out_data[21]
  PIN pix_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 77.712 222.48 77.736 ;
    END
  END pix_out_data[22]
  PIN pix_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 76.416 222.48 76.44 ;
    END
  END pix_out_data[23]
  PIN pix_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 75.168 222.48 75.192 ;
    END
  END pix_out_data[24]
  PIN pix_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 73.872 222.48 73.896 ;
    END
  END pix_out_data[25]
  PIN pix_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 72.624 222.48 72.648 ;
    END
  END pix_out_data[26]
  PIN pix_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 71.328 222.48 71.352 ;
    END
  END pix_out_data[27]
  PIN pix_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 70.08 222.48 70.104 ;
    END
  END pix_out_data[28]
  PIN pix_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 68.784 222.48 68.808 ;
    END
  END pix_out_data[29]
  PIN pix_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 103.104 222.48 103.128 ;
    END
  END pix_out_data[2]
  PIN pix_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 67.536 222.48 67.56 ;
    END
  END pix_out_data[30]
  PIN pix_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 66.24 222.48 66.264 ;
    END
  END pix_out_data[31]
  PIN pix_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 64.992 222.48 65.016 ;
    END
  END pix_out_data[32]
  PIN pix_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 63.696 222.48 63.72 ;
    END
  END pix_out_data[33]
  PIN pix_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 62.448 222.48 62.472 ;
    END
  END pix_out_data[34]
  PIN pix_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 61.152 222.48 61.176 ;
    END
  END pix_out_data[35]
  PIN pix_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 5.568 222.48 5.592 ;
    END
  END pix_out_data[36]
  PIN pix_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 6.816 222.48 6.84 ;
    END
  END pix_out_data[37]
  PIN pix_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 8.112 222.48 8.136 ;
    END
  END pix_out_data[38]
  PIN pix_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 9.36 222.48 9.384 ;
    END
  END pix_out_data[39]
  PIN pix_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 101.856 222.48 101.88 ;
    END
  END pix_out_data[3]
  PIN pix_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 10.656 222.48 10.68 ;
    END
  END pix_out_data[40]
  PIN pix_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 11.904 222.48 11.928 ;
    END
  END pix_out_data[41]
  PIN pix_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 13.2 222.48 13.224 ;
    END
  END pix_out_data[42]
  PIN pix_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 14.448 222.48 14.472 ;
    END
  END pix_out_data[43]
  PIN pix_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 15.744 222.48 15.768 ;
    END
  END pix_out_data[44]
  PIN pix_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 16.992 222.48 17.016 ;
    END
  END pix_out_data[45]
  PIN pix_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 18.24 222.48 18.264 ;
    END
  END pix_out_data[46]
  PIN pix_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 19.536 222.48 19.56 ;
    END
  END pix_out_data[47]
  PIN pix_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 20.784 222.48 20.808 ;
    END
  END pix_out_data[48]
  PIN pix_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 22.08 222.48 22.104 ;
    END
  END pix_out_data[49]
  PIN pix_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 100.56 222.48 100.584 ;
    END
  END pix_out_data[4]
  PIN pix_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 23.328 222.48 23.352 ;
    END
  END pix_out_data[50]
  PIN pix_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 24.624 222.48 24.648 ;
    END
  END pix_out_data[51]
  PIN pix_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 25.872 222.48 25.896 ;
    END
  END pix_out_data[52]
  PIN pix_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 27.168 222.48 27.192 ;
    END
  END pix_out_data[53]
  PIN pix_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 28.416 222.48 28.44 ;
    END
  END pix_out_data[54]
  PIN pix_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 29.712 222.48 29.736 ;
    END
  END pix_out_data[55]
  PIN pix_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 30.96 222.48 30.984 ;
    END
  END pix_out_data[56]
  PIN pix_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 32.256 222.48 32.28 ;
    END
  END pix_out_data[57]
  PIN pix_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 33.504 222.48 33.528 ;
    END
  END pix_out_data[58]
  PIN pix_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 34.8 222.48 34.824 ;
    END
  END pix_out_data[59]
  PIN pix_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 99.312 222.48 99.336 ;
    END
  END pix_out_data[5]
  PIN pix_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 36.048 222.48 36.072 ;
    END
  END pix_out_data[60]
  PIN pix_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 37.344 222.48 37.368 ;
    END
  END pix_out_data[61]
  PIN pix_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 38.592 222.48 38.616 ;
    END
  END pix_out_data[62]
  PIN pix_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 39.888 222.48 39.912 ;
    END
  END pix_out_data[63]
  PIN pix_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 41.136 222.48 41.16 ;
    END
  END pix_out_data[64]
  PIN pix_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 42.432 222.48 42.456 ;
    END
  END pix_out_data[65]
  PIN pix_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 43.68 222.48 43.704 ;
    END
  END pix_out_data[66]
  PIN pix_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 44.976 222.48 45 ;
    END
  END pix_out_data[67]
  PIN pix_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 46.224 222.48 46.248 ;
    END
  END pix_out_data[68]
  PIN pix_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 47.52 222.48 47.544 ;
    END
  END pix_out_data[69]
  PIN pix_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 98.016 222.48 98.04 ;
    END
  END pix_out_data[6]
  PIN pix_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 48.768 222.48 48.792 ;
    END
  END pix_out_data[70]
  PIN pix_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 50.064 222.48 50.088 ;
    END
  END pix_out_data[71]
  PIN pix_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 96.768 222.48 96.792 ;
    END
  END pix_out_data[7]
  PIN pix_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 95.472 222.48 95.496 ;
    END
  END pix_out_data[8]
  PIN pix_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 94.224 222.48 94.248 ;
    END
  END pix_out_data[9]
  PIN pix_out_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 54.48 222.48 54.504 ;
    END
  END pix_out_eol
  PIN pix_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 52.272 222.48 52.296 ;
    END
  END pix_out_ready
  PIN pix_out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 56.736 222.48 56.76 ;
    END
  END pix_out_sof
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  222.24 58.944 222.48 58.968 ;
    END
  END pix_out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 111 93.432 111.24 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.176 111 112.2 111.24 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.304 111 110.328 111.24 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.432 111 108.456 111.24 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 111 106.584 111.24 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.688 111 104.712 111.24 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 111 102.84 111.24 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.944 111 100.968 111.24 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 111 99.096 111.24 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.2 111 97.224 111.24 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.048 111 114.072 111.24 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.92 111 115.944 111.24 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.792 111 117.816 111.24 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.664 111 119.688 111.24 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.536 111 121.56 111.24 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.408 111 123.432 111.24 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.28 111 125.304 111.24 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.152 111 127.176 111.24 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 111 129.048 111.24 ;
    END
  END ring_out_frame
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.28 111 95.304 111.24 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 0 117.912 0.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.184 0 71.208 0.24 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.44 0 79.464 0.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 0 87.72 0.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 0 95.976 0.24 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.352 0 122.376 0.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.608 0 130.632 0.24 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.864 0 138.888 0.24 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.12 0 147.144 0.24 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 0 75.336 0.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 0 83.592 0.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 0 91.848 0.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.24 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.48 0 126.504 0.24 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.736 0 134.76 0.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.992 0 143.016 0.24 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.24 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 0 104.568 0.24 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  200.08 2.151 201.68 109.089 ;
        RECT  178.48 2.151 180.08 109.089 ;
        RECT  156.88 2.151 158.48 109.089 ;
        RECT  135.28 2.151 136.88 109.089 ;
        RECT  113.68 2.151 115.28 109.089 ;
        RECT  92.08 2.151 93.68 109.089 ;
        RECT  70.48 2.151 72.08 109.089 ;
        RECT  48.88 2.151 50.48 109.089 ;
        RECT  27.28 2.151 28.88 109.089 ;
        RECT  5.68 2.151 7.28 109.089 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  202.48 2.151 204.08 109.089 ;
        RECT  180.88 2.151 182.48 109.089 ;
        RECT  159.28 2.151 160.88 109.089 ;
        RECT  137.68 2.151 139.28 109.089 ;
        RECT  116.08 2.151 117.68 109.089 ;
        RECT  94.48 2.151 96.08 109.089 ;
        RECT  72.88 2.151 74.48 109.089 ;
        RECT  51.28 2.151 52.88 109.089 ;
        RECT  29.68 2.151 31.28 109.089 ;
        RECT  8.08 2.151 9.68 109.089 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 222.48 111.24 ;
    LAYER LVTP ;
     RECT  0 0 222.48 111.24 ;
    LAYER RVTN ;
     RECT  0 0 222.48 111.24 ;
    LAYER RVTP ;
     RECT  0 0 222.48 111.24 ;
    LAYER SLVTN ;
     RECT  0 0 222.48 111.24 ;
    LAYER SLVTP ;
     RECT  0 0 222.48 111.24 ;
    LAYER M1 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M2 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M3 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M4 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M5 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M6 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M7 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M8 ;
     RECT  0 0 222.48 111.24 ;
    LAYER M9 ;
     RECT  0 0 222.48 111.24 ;
  END
END romblon
END LIBRARY
