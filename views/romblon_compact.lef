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
  SIZE 198.72 BY 99.36 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.328 0 101.352 0.24 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.344 0 97.368 0.24 ;
    END
  END core_rst_n
  PIN pix_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.368 0.24 94.392 ;
    END
  END pix_in_data[0]
  PIN pix_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.04 0.24 83.064 ;
    END
  END pix_in_data[10]
  PIN pix_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.24 81.912 ;
    END
  END pix_in_data[11]
  PIN pix_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.736 0.24 80.76 ;
    END
  END pix_in_data[12]
  PIN pix_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.632 0.24 79.656 ;
    END
  END pix_in_data[13]
  PIN pix_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.48 0.24 78.504 ;
    END
  END pix_in_data[14]
  PIN pix_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.328 0.24 77.352 ;
    END
  END pix_in_data[15]
  PIN pix_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.24 76.248 ;
    END
  END pix_in_data[16]
  PIN pix_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.24 75.096 ;
    END
  END pix_in_data[17]
  PIN pix_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.24 73.944 ;
    END
  END pix_in_data[18]
  PIN pix_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.816 0.24 72.84 ;
    END
  END pix_in_data[19]
  PIN pix_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.264 0.24 93.288 ;
    END
  END pix_in_data[1]
  PIN pix_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.664 0.24 71.688 ;
    END
  END pix_in_data[20]
  PIN pix_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.512 0.24 70.536 ;
    END
  END pix_in_data[21]
  PIN pix_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.408 0.24 69.432 ;
    END
  END pix_in_data[22]
  PIN pix_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.256 0.24 68.28 ;
    END
  END pix_in_data[23]
  PIN pix_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.104 0.24 67.128 ;
    END
  END pix_in_data[24]
  PIN pix_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66 0.24 66.024 ;
    END
  END pix_in_data[25]
  PIN pix_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.24 64.872 ;
    END
  END pix_in_data[26]
  PIN pix_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.24 63.768 ;
    END
  END pix_in_data[27]
  PIN pix_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.24 62.616 ;
    END
  END pix_in_data[28]
  PIN pix_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.24 61.464 ;
    END
  END pix_in_data[29]
  PIN pix_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.112 0.24 92.136 ;
    END
  END pix_in_data[2]
  PIN pix_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.24 60.36 ;
    END
  END pix_in_data[30]
  PIN pix_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.184 0.24 59.208 ;
    END
  END pix_in_data[31]
  PIN pix_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.032 0.24 58.056 ;
    END
  END pix_in_data[32]
  PIN pix_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.24 56.952 ;
    END
  END pix_in_data[33]
  PIN pix_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.24 55.8 ;
    END
  END pix_in_data[34]
  PIN pix_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.24 54.648 ;
    END
  END pix_in_data[35]
  PIN pix_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.944 0.24 4.968 ;
    END
  END pix_in_data[36]
  PIN pix_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.096 0.24 6.12 ;
    END
  END pix_in_data[37]
  PIN pix_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.248 0.24 7.272 ;
    END
  END pix_in_data[38]
  PIN pix_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.352 0.24 8.376 ;
    END
  END pix_in_data[39]
  PIN pix_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.96 0.24 90.984 ;
    END
  END pix_in_data[3]
  PIN pix_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.504 0.24 9.528 ;
    END
  END pix_in_data[40]
  PIN pix_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.656 0.24 10.68 ;
    END
  END pix_in_data[41]
  PIN pix_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.76 0.24 11.784 ;
    END
  END pix_in_data[42]
  PIN pix_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.912 0.24 12.936 ;
    END
  END pix_in_data[43]
  PIN pix_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.064 0.24 14.088 ;
    END
  END pix_in_data[44]
  PIN pix_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.168 0.24 15.192 ;
    END
  END pix_in_data[45]
  PIN pix_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.24 16.344 ;
    END
  END pix_in_data[46]
  PIN pix_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.424 0.24 17.448 ;
    END
  END pix_in_data[47]
  PIN pix_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.576 0.24 18.6 ;
    END
  END pix_in_data[48]
  PIN pix_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.728 0.24 19.752 ;
    END
  END pix_in_data[49]
  PIN pix_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.856 0.24 89.88 ;
    END
  END pix_in_data[4]
  PIN pix_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.832 0.24 20.856 ;
    END
  END pix_in_data[50]
  PIN pix_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.984 0.24 22.008 ;
    END
  END pix_in_data[51]
  PIN pix_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.136 0.24 23.16 ;
    END
  END pix_in_data[52]
  PIN pix_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.24 0.24 24.264 ;
    END
  END pix_in_data[53]
  PIN pix_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.392 0.24 25.416 ;
    END
  END pix_in_data[54]
  PIN pix_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.544 0.24 26.568 ;
    END
  END pix_in_data[55]
  PIN pix_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.648 0.24 27.672 ;
    END
  END pix_in_data[56]
  PIN pix_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.8 0.24 28.824 ;
    END
  END pix_in_data[57]
  PIN pix_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.952 0.24 29.976 ;
    END
  END pix_in_data[58]
  PIN pix_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.056 0.24 31.08 ;
    END
  END pix_in_data[59]
  PIN pix_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.704 0.24 88.728 ;
    END
  END pix_in_data[5]
  PIN pix_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.208 0.24 32.232 ;
    END
  END pix_in_data[60]
  PIN pix_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.36 0.24 33.384 ;
    END
  END pix_in_data[61]
  PIN pix_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.464 0.24 34.488 ;
    END
  END pix_in_data[62]
  PIN pix_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.616 0.24 35.64 ;
    END
  END pix_in_data[63]
  PIN pix_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.768 0.24 36.792 ;
    END
  END pix_in_data[64]
  PIN pix_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.872 0.24 37.896 ;
    END
  END pix_in_data[65]
  PIN pix_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.024 0.24 39.048 ;
    END
  END pix_in_data[66]
  PIN pix_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.176 0.24 40.2 ;
    END
  END pix_in_data[67]
  PIN pix_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.24 41.304 ;
    END
  END pix_in_data[68]
  PIN pix_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.432 0.24 42.456 ;
    END
  END pix_in_data[69]
  PIN pix_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.552 0.24 87.576 ;
    END
  END pix_in_data[6]
  PIN pix_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.24 43.608 ;
    END
  END pix_in_data[70]
  PIN pix_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.688 0.24 44.712 ;
    END
  END pix_in_data[71]
  PIN pix_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.24 86.472 ;
    END
  END pix_in_data[7]
  PIN pix_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.296 0.24 85.32 ;
    END
  END pix_in_data[8]
  PIN pix_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.144 0.24 84.168 ;
    END
  END pix_in_data[9]
  PIN pix_in_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.672 0.24 48.696 ;
    END
  END pix_in_eol
  PIN pix_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.704 0.24 46.728 ;
    END
  END pix_in_ready
  PIN pix_in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.24 50.664 ;
    END
  END pix_in_sof
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.656 0.24 52.68 ;
    END
  END pix_in_valid
  PIN pix_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 94.368 198.72 94.392 ;
    END
  END pix_out_data[0]
  PIN pix_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 83.04 198.72 83.064 ;
    END
  END pix_out_data[10]
  PIN pix_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 81.888 198.72 81.912 ;
    END
  END pix_out_data[11]
  PIN pix_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 80.736 198.72 80.76 ;
    END
  END pix_out_data[12]
  PIN pix_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 79.632 198.72 79.656 ;
    END
  END pix_out_data[13]
  PIN pix_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 78.48 198.72 78.504 ;
    END
  END pix_out_data[14]
  PIN pix_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 77.328 198.72 77.352 ;
    END
  END pix_out_data[15]
  PIN pix_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 76.224 198.72 76.248 ;
    END
  END pix_out_data[16]
  PIN pix_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 75.072 198.72 75.096 ;
    END
  END pix_out_data[17]
  PIN pix_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 73.92 198.72 73.944 ;
    END
  END pix_out_data[18]
  PIN pix_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 72.816 198.72 72.84 ;
    END
  END pix_out_data[19]
  PIN pix_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 93.264 198.72 93.288 ;
    END
  END pix_out_data[1]
  PIN pix_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 71.664 198.72 71.688 ;
    END
  END pix_out_data[20]
  PIN pix_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 70.512 198.72 70.536 ;
    END
  END pix_out_data[21]
  PIN pix_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 69.408 198.72 69.432 ;
    END
  END pix_out_data[22]
  PIN pix_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 68.256 198.72 68.28 ;
    END
  END pix_out_data[23]
  PIN pix_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 67.104 198.72 67.128 ;
    END
  END pix_out_data[24]
  PIN pix_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 66 198.72 66.024 ;
    END
  END pix_out_data[25]
  PIN pix_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 64.848 198.72 64.872 ;
    END
  END pix_out_data[26]
  PIN pix_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 63.744 198.72 63.768 ;
    END
  END pix_out_data[27]
  PIN pix_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 62.592 198.72 62.616 ;
    END
  END pix_out_data[28]
  PIN pix_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 61.44 198.72 61.464 ;
    END
  END pix_out_data[29]
  PIN pix_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 92.112 198.72 92.136 ;
    END
  END pix_out_data[2]
  PIN pix_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 60.336 198.72 60.36 ;
    END
  END pix_out_data[30]
  PIN pix_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 59.184 198.72 59.208 ;
    END
  END pix_out_data[31]
  PIN pix_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 58.032 198.72 58.056 ;
    END
  END pix_out_data[32]
  PIN pix_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 56.928 198.72 56.952 ;
    END
  END pix_out_data[33]
  PIN pix_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 55.776 198.72 55.8 ;
    END
  END pix_out_data[34]
  PIN pix_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 54.624 198.72 54.648 ;
    END
  END pix_out_data[35]
  PIN pix_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 4.944 198.72 4.968 ;
    END
  END pix_out_data[36]
  PIN pix_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 6.096 198.72 6.12 ;
    END
  END pix_out_data[37]
  PIN pix_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 7.248 198.72 7.272 ;
    END
  END pix_out_data[38]
  PIN pix_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 8.352 198.72 8.376 ;
    END
  END pix_out_data[39]
  PIN pix_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 90.96 198.72 90.984 ;
    END
  END pix_out_data[3]
  PIN pix_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 9.504 198.72 9.528 ;
    END
  END pix_out_data[40]
  PIN pix_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 10.656 198.72 10.68 ;
    END
  END pix_out_data[41]
  PIN pix_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 11.76 198.72 11.784 ;
    END
  END pix_out_data[42]
  PIN pix_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 12.912 198.72 12.936 ;
    END
  END pix_out_data[43]
  PIN pix_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 14.064 198.72 14.088 ;
    END
  END pix_out_data[44]
  PIN pix_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 15.168 198.72 15.192 ;
    END
  END pix_out_data[45]
  PIN pix_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 16.32 198.72 16.344 ;
    END
  END pix_out_data[46]
  PIN pix_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 17.424 198.72 17.448 ;
    END
  END pix_out_data[47]
  PIN pix_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 18.576 198.72 18.6 ;
    END
  END pix_out_data[48]
  PIN pix_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 19.728 198.72 19.752 ;
    END
  END pix_out_data[49]
  PIN pix_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 89.856 198.72 89.88 ;
    END
  END pix_out_data[4]
  PIN pix_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 20.832 198.72 20.856 ;
    END
  END pix_out_data[50]
  PIN pix_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 21.984 198.72 22.008 ;
    END
  END pix_out_data[51]
  PIN pix_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 23.136 198.72 23.16 ;
    END
  END pix_out_data[52]
  PIN pix_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 24.24 198.72 24.264 ;
    END
  END pix_out_data[53]
  PIN pix_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 25.392 198.72 25.416 ;
    END
  END pix_out_data[54]
  PIN pix_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 26.544 198.72 26.568 ;
    END
  END pix_out_data[55]
  PIN pix_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 27.648 198.72 27.672 ;
    END
  END pix_out_data[56]
  PIN pix_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 28.8 198.72 28.824 ;
    END
  END pix_out_data[57]
  PIN pix_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 29.952 198.72 29.976 ;
    END
  END pix_out_data[58]
  PIN pix_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 31.056 198.72 31.08 ;
    END
  END pix_out_data[59]
  PIN pix_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 88.704 198.72 88.728 ;
    END
  END pix_out_data[5]
  PIN pix_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 32.208 198.72 32.232 ;
    END
  END pix_out_data[60]
  PIN pix_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 33.36 198.72 33.384 ;
    END
  END pix_out_data[61]
  PIN pix_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 34.464 198.72 34.488 ;
    END
  END pix_out_data[62]
  PIN pix_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 35.616 198.72 35.64 ;
    END
  END pix_out_data[63]
  PIN pix_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 36.768 198.72 36.792 ;
    END
  END pix_out_data[64]
  PIN pix_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 37.872 198.72 37.896 ;
    END
  END pix_out_data[65]
  PIN pix_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 39.024 198.72 39.048 ;
    END
  END pix_out_data[66]
  PIN pix_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 40.176 198.72 40.2 ;
    END
  END pix_out_data[67]
  PIN pix_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 41.28 198.72 41.304 ;
    END
  END pix_out_data[68]
  PIN pix_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 42.432 198.72 42.456 ;
    END
  END pix_out_data[69]
  PIN pix_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 87.552 198.72 87.576 ;
    END
  END pix_out_data[6]
  PIN pix_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 43.584 198.72 43.608 ;
    END
  END pix_out_data[70]
  PIN pix_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 44.688 198.72 44.712 ;
    END
  END pix_out_data[71]
  PIN pix_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 86.448 198.72 86.472 ;
    END
  END pix_out_data[7]
  PIN pix_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 85.296 198.72 85.32 ;
    END
  END pix_out_data[8]
  PIN pix_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 84.144 198.72 84.168 ;
    END
  END pix_out_data[9]
  PIN pix_out_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 48.672 198.72 48.696 ;
    END
  END pix_out_eol
  PIN pix_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 46.704 198.72 46.728 ;
    END
  END pix_out_ready
  PIN pix_out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 50.64 198.72 50.664 ;
    END
  END pix_out_sof
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.48 52.656 198.72 52.68 ;
    END
  END pix_out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.472 99.12 83.496 99.36 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 99.12 100.2 99.36 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.496 99.12 98.52 99.36 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.816 99.12 96.84 99.36 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 99.12 95.208 99.36 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.504 99.12 93.528 99.36 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.824 99.12 91.848 99.36 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.144 99.12 90.168 99.36 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.464 99.12 88.488 99.36 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.784 99.12 86.808 99.36 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.856 99.12 101.88 99.36 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 99.12 103.56 99.36 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.216 99.12 105.24 99.36 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.896 99.12 106.92 99.36 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.528 99.12 108.552 99.36 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.208 99.12 110.232 99.36 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.888 99.12 111.912 99.36 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.568 99.12 113.592 99.36 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.248 99.12 115.272 99.36 ;
    END
  END ring_out_frame
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.104 99.12 85.128 99.36 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.312 0 105.336 0.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.6 0 63.624 0.24 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.944 0 70.968 0.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 0 78.36 0.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.24 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.296 0 109.32 0.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.688 0 116.712 0.24 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.032 0 124.056 0.24 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.424 0 131.448 0.24 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.248 0 67.272 0.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.64 0 74.664 0.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.032 0 82.056 0.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.24 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.992 0 113.016 0.24 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.336 0 120.36 0.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.728 0 127.752 0.24 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.12 0 135.144 0.24 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.408 0 93.432 0.24 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  178.48 2.151 180.08 97.209 ;
        RECT  156.88 2.151 158.48 97.209 ;
        RECT  135.28 2.151 136.88 97.209 ;
        RECT  113.68 2.151 115.28 97.209 ;
        RECT  92.08 2.151 93.68 97.209 ;
        RECT  70.48 2.151 72.08 97.209 ;
        RECT  48.88 2.151 50.48 97.209 ;
        RECT  27.28 2.151 28.88 97.209 ;
        RECT  5.68 2.151 7.28 97.209 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  180.88 2.151 182.48 97.209 ;
        RECT  159.28 2.151 160.88 97.209 ;
        RECT  137.68 2.151 139.28 97.209 ;
        RECT  116.08 2.151 117.68 97.209 ;
        RECT  94.48 2.151 96.08 97.209 ;
        RECT  72.88 2.151 74.48 97.209 ;
        RECT  51.28 2.151 52.88 97.209 ;
        RECT  29.68 2.151 31.28 97.209 ;
        RECT  8.08 2.151 9.68 97.209 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 198.72 99.36 ;
    LAYER LVTP ;
     RECT  0 0 198.72 99.36 ;
    LAYER RVTN ;
     RECT  0 0 198.72 99.36 ;
    LAYER RVTP ;
     RECT  0 0 198.72 99.36 ;
    LAYER M1 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M2 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M3 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M4 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M5 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M6 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M7 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M8 ;
     RECT  0 0 198.72 99.36 ;
    LAYER M9 ;
     RECT  0 0 198.72 99.36 ;
  END
END romblon
END LIBRARY
