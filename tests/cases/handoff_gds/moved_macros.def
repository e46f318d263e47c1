VERSION 5.8 ;
DESIGN lpe_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_bank0.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1175760 1606160 ) S ;
    - u_bank1.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1175760 1088680 ) FN ;
    - u_bank2.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1175760 556920 ) S ;
    - u_bank3.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1175760 39440 ) FN ;
    - u_bank4.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1929240 1606160 ) FS ;
    - u_bank5.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1929240 1088680 ) FS ;
    - u_bank6.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1929240 556920 ) FS ;
    - u_bank7.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1929240 39440 ) N ;
    - u_lane0 lpe_lane + FIXED ( 40480 1561280 ) N ;
    - u_lane1 lpe_lane + FIXED ( 50480 1044480 ) N ;
    - u_lane2 lpe_lane + FIXED ( 40480 527680 ) N ;
    - u_lane3 lpe_lane + FIXED ( 40480 10880 ) N ;
END COMPONENTS
END DESIGN
