VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN razorbill ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 45036 1080 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 45036 1350 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 45036 1620 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 45036 1890 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 45036 2160 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 45036 2430 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 45036 2700 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 45036 2970 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 45036 3240 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 45036 3510 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 45036 3780 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 45036 4050 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 45036 4320 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 45036 4590 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 45036 4860 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 45036 5130 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 45036 5400 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 45036 5670 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 45036 5940 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 45036 6210 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 45036 6480 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 45036 6750 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 45036 7020 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 45036 7290 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 45036 7560 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 45036 7830 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 45036 8100 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 45036 8370 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 45036 8640 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 45036 8910 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 45036 9180 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 45036 9450 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 45036 9720 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 45036 9990 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 45036 10260 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 45036 10530 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 45036 10800 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 45036 11070 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 45036 11340 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 45036 11610 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 45036 11880 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 45036 12150 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 45036 12420 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 45036 12690 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 45036 12960 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 45036 13230 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 45036 13500 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 45036 13770 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 45036 14040 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 45036 14310 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 45036 14580 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 45036 14850 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 45036 15120 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 45036 15390 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 45036 15660 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 45036 15930 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 45036 16200 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 45036 16470 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 45036 16740 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 45036 17010 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 45036 17280 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 45036 17550 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 45036 17820 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 45036 18090 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 45036 18360 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 45036 18630 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 45036 18900 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 45036 19170 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 45036 19440 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 45036 19710 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 45036 19980 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 45036 20250 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 45036 20520 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 45036 20790 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 45036 21060 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 45036 21330 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 45036 21600 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 45036 21870 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 45036 22140 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 45036 22410 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 45036 22680 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 45036 22950 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 45036 23220 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 45036 23490 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 45036 23760 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 45036 24030 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 45036 24300 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 45036 24570 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 45036 24840 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 45036 25110 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 45036 25380 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 45036 25650 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 45036 25920 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 45036 26190 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 45036 26460 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 45036 26730 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 45036 27000 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 45036 27270 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 45036 27540 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 45036 27810 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 45036 28080 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 45036 28350 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 45036 28620 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 45036 28890 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 45036 29160 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 45036 29430 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 45036 29700 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 45036 29970 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 45036 30240 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 45036 30510 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 45036 30780 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 45036 31050 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 45036 31320 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 45036 31590 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 45036 31860 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 45036 32130 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 45036 32400 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 45036 32670 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 45036 32940 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 45036 33210 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 45036 33480 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 45036 33750 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 45036 34020 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 45036 34290 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 45036 34560 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 45036 34830 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 45036 35100 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 45036 35370 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 45036 35640 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 45036 35910 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 45036 36180 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 45036 36450 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 45036 36720 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 45036 36990 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 45036 37260 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 45036 37530 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 45036 37800 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 45036 38070 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 45036 38340 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 45036 38610 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 45036 38880 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 45036 39150 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 45036 39420 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 45036 39690 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 45036 39960 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 45036 40230 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 45036 40500 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 45036 40770 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 45036 41040 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 45036 41310 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 45036 41580 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 45036 41850 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 45036 42120 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 45036 42390 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 45036 42660 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 45036 42930 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 45036 43200 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 45036 43470 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 45036 43740 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 45036 44010 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 45036 44280 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 45036 44550 N DO 1368 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 45036 44820 FS DO 1368 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 61560 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 61830 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 62100 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 62370 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 62640 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 62910 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 63180 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 63450 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 63720 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 63990 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 64260 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 64530 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 64800 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 65070 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 65340 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 65610 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 66420 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 66690 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 66960 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 67230 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 67500 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 68040 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 69120 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 69390 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 69660 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 69930 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 70200 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 70740 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1080 71010 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 1080 71280 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 1080 71550 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 1080 71820 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 1080 72090 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 1080 72360 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 1080 72630 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1080 72900 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 1080 73170 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 1080 73440 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 1080 73710 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 1080 73980 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 1080 74250 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 1080 74520 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 1080 74790 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1080 75060 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1080 75330 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1080 75600 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1080 75870 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1080 76140 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 1080 76410 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1080 76680 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 1080 76950 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 1080 77220 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1080 77490 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1080 77760 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 1080 78030 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 1080 78300 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 1080 78570 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 1080 78840 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 1080 79110 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 1080 79380 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 1080 79650 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 1080 79920 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 1080 80190 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 1080 80460 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 1080 80730 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 1080 81000 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 1080 81270 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 1080 81540 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 1080 81810 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 1080 82350 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 1080 82620 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 1080 82890 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 1080 83160 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 1080 83430 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 1080 83700 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 1080 83970 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 1080 84240 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 1080 84510 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 1080 84780 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 1080 85050 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 1080 85320 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 1080 85590 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 1080 85860 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1080 86130 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1080 86400 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1080 86670 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 1080 86940 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 87210 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 1080 87480 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 1080 87750 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 1080 88020 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 1080 88290 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1080 88560 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 1080 88830 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 1080 89100 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1080 89370 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 1080 89640 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 1080 89910 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 1080 90180 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 1080 90450 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 1080 90720 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 1080 90990 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 1080 91260 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 1080 91530 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 1080 91800 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 1080 92070 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 1080 92340 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 1080 92610 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 1080 92880 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 1080 93150 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 1080 93420 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 1080 93690 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 1080 93960 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 1080 94230 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 1080 94500 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 1080 94770 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 1080 95040 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 1080 95310 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 1080 95580 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 1080 95850 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 1080 96120 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 1080 96390 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 1080 96660 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 1080 96930 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 1080 97200 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 1080 97470 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 1080 97740 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 1080 98010 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1080 98280 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 1080 98820 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 1080 99090 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 1080 99360 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 1080 99630 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 1080 99900 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 1080 100170 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 1080 100440 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 1080 100710 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 1080 100980 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 1080 101250 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 1080 101520 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 1080 101790 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 1080 102060 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 1080 102330 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 1080 102600 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 1080 102870 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 1080 103140 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 1080 103410 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 1080 103680 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 1080 103950 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 1080 104220 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 1080 104490 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 1080 104760 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 1080 105030 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 1080 105300 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 1080 105570 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 1080 105840 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 1080 106110 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 1080 106380 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 1080 106650 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 1080 106920 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 1080 107190 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 1080 107460 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 1080 107730 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 1080 108000 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 1080 108270 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 1080 108540 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 1080 108810 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 1080 109080 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 1080 109350 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 1080 109620 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 1080 109890 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 1080 110160 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 1080 110430 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 1080 110700 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 1080 110970 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 1080 111240 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 1080 111510 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 1080 111780 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 1080 112050 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 1080 112320 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 1080 112590 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 1080 112860 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 1080 113130 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 1080 113400 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 1080 113670 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 1080 113940 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 1080 114210 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 1080 114480 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 1080 114750 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 1080 115020 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 1080 115290 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 1080 115560 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 1080 115830 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 1080 116100 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 1080 116370 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 1080 116640 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 1080 116910 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 1080 117180 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 1080 117450 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 1080 117720 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 1080 117990 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 1080 118260 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 1080 118530 N DO 2182 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_hash.g_bank\[0\].u_bank.u_macro fakeram7_256x32 + FIXED ( 60048 60210 ) N ;
    - input_buffer BUFx2_ASAP7_75t_L + PLACED ( 50004 70200 ) N ;
    - output_buffer BUFx2_ASAP7_75t_L + PLACED ( 100008 70200 ) N ;
    - monitor_buffer BUFx2_ASAP7_75t_L + PLACED ( 50004 90180 ) N ;
END COMPONENTS
PINS 3 ;
    - ev_valid + NET ev_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 70212 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 119958 70212 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
END PINS
NETS 3 ;
    - ev_valid ( PIN ev_valid ) ( input_buffer A ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( output_buffer Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( monitor_buffer A ) ( u_hash.g_bank\[0\].u_bank.u_macro clk ) + USE SIGNAL
      + ROUTED M2 ( 50040 90315 ) RECT ( -40000 -80000 -39900 -79900 ) ;
END NETS
END DESIGN
