# ------------------------------------------------------------------------------
# bdp_chip_r14.except.toml : spare groups and the fill that they replace
# ------------------------------------------------------------------------------

# Written from the spare stage by make r14-spares-except

[frozen]
except = [
  # spare groups and the fill cells around them
  "spare_*",
  "FILL_SPARE_*",
  # release 1.3 fill cells under the groups
  "FILL_133_2345",
  "FILL_133_2353",
  "FILL_134_2334",
  "FILL_134_2342",
  "FILL_134_2350",
  "FILL_134_2358",
  "FILL_134_2366",
  "FILL_135_2329",
  "FILL_135_2337",
  "FILL_135_2345",
  "FILL_135_2353",
  "FILL_135_2361",
  "FILL_135_2369",
  "FILL_136_2346",
  "FILL_136_2354",
  "FILL_136_2362",
  "FILL_137_2345",
  "FILL_137_2353",
  "FILL_142_1065",
  "FILL_142_1091",
  "FILL_142_1099",
  "FILL_142_1107",
  "FILL_142_1115",
  "FILL_142_1123",
  "FILL_142_1422",
  "FILL_142_1439",
  "FILL_142_1447",
  "FILL_142_1455",
  "FILL_142_1463",
  "FILL_142_1471",
  "FILL_142_1479",
  "FILL_142_4072",
  "FILL_142_4080",
  "FILL_142_628",
  "FILL_142_636",
  "FILL_142_644",
  "FILL_142_652",
  "FILL_142_660",
  "FILL_142_668",
  "FILL_142_676",
  "FILL_142_684",
  "FILL_143_601",
  "FILL_143_609",
  "FILL_144_611",
  "FILL_144_619",
  "FILL_145_1911",
  "FILL_145_1919",
  "FILL_145_3195",
  "FILL_146_1098",
  "FILL_146_1106",
  "FILL_146_1114",
  "FILL_146_1130",
  "FILL_146_1442",
  "FILL_146_1450",
  "FILL_146_1458",
  "FILL_146_1467",
  "FILL_146_1475",
  "FILL_146_1483",
  "FILL_146_1889",
  "FILL_146_1897",
  "FILL_146_1905",
  "FILL_146_1913",
  "FILL_146_1921",
  "FILL_146_1929",
  "FILL_146_1937",
  "FILL_146_2779",
  "FILL_146_3194",
  "FILL_146_3202",
  "FILL_146_3628",
  "FILL_146_3636",
  "FILL_146_3645",
  "FILL_146_3653",
  "FILL_146_4029",
  "FILL_146_4037",
  "FILL_146_4045",
  "FILL_146_4049",
  "FILL_146_4056",
  "FILL_146_4064",
  "FILL_146_4072",
  "FILL_146_4080",
  "FILL_146_4088",
  "FILL_146_4096",
  "FILL_146_4104",
  "FILL_147_1074",
  "FILL_147_1082",
  "FILL_147_1090",
  "FILL_147_1098",
  "FILL_147_1106",
  "FILL_147_1114",
  "FILL_147_1122",
  "FILL_147_1130",
  "FILL_147_1450",
  "FILL_147_1458",
  "FILL_147_1466",
  "FILL_147_1474",
  "FILL_147_1896",
  "FILL_147_1904",
  "FILL_147_1912",
  "FILL_147_1921",
  "FILL_147_1929",
  "FILL_147_1937",
  "FILL_147_1945",
  "FILL_147_3618",
  "FILL_147_3626",
  "FILL_147_3634",
  "FILL_147_3642",
  "FILL_147_3650",
  "FILL_147_3658",
  "FILL_147_637",
  "FILL_147_645",
  "FILL_147_653",
  "FILL_147_661",
  "FILL_147_669",
  "FILL_148_2753",
  "FILL_148_2761",
  "FILL_148_2769",
  "FILL_148_2777",
  "FILL_148_2785",
  "FILL_148_2793",
  "FILL_148_2801",
  "FILL_148_3623",
  "FILL_148_3631",
  "FILL_148_3639",
  "FILL_148_3647",
  "FILL_148_3655",
  "FILL_149_1914",
  "FILL_149_1922",
  "FILL_149_1930",
  "FILL_149_2763",
  "FILL_149_2771",
  "FILL_149_2779",
  "FILL_149_2787",
  "FILL_149_2795",
  "FILL_149_3168",
  "FILL_149_3176",
  "FILL_149_3184",
  "FILL_149_3192",
  "FILL_149_3200",
  "FILL_149_3208",
  "FILL_149_3216",
  "FILL_149_3224",
  "FILL_149_3232",
  "FILL_149_3240",
  "FILL_149_3629",
  "FILL_149_3637",
  "FILL_149_3645",
  "FILL_150_2774",
  "FILL_150_2782",
  "FILL_150_2790",
  "FILL_150_4057",
  "FILL_150_4065",
  "FILL_150_4073",
  "FILL_150_4081",
  "FILL_151_2776",
  "FILL_151_2784",
  "FILL_151_3230",
  "FILL_151_3238",
  "FILL_151_4067",
  "FILL_151_4075",
  "FILL_153_3200",
  "FILL_153_3208",
  "FILL_153_3218",
  "FILL_179_1039",
  "FILL_179_1047",
  "FILL_179_1055",
  "FILL_181_1041",
  "FILL_181_1049",
  "FILL_181_1053",
  "FILL_181_1065",
  "FILL_181_1073",
  "FILL_181_1081",
  "FILL_181_1085",
  "FILL_182_1078",
  "FILL_183_1016",
  "FILL_183_1020",
  "FILL_183_1027",
  "FILL_183_1035",
  "FILL_183_1043",
  "FILL_183_1051",
  "FILL_183_1059",
  "FILL_183_1067",
  "FILL_184_1045",
  "FILL_184_1053",
  "FILL_185_3654",
  "FILL_185_3662",
  "FILL_185_3670",
  "FILL_185_641",
  "FILL_185_649",
  "FILL_186_1078",
  "FILL_186_1086",
  "FILL_186_1923",
  "FILL_186_3652",
  "FILL_186_4060",
  "FILL_186_4068",
  "FILL_186_634",
  "FILL_186_642",
  "FILL_186_650",
  "FILL_186_658",
  "FILL_187_1916",
  "FILL_187_1924",
  "FILL_187_1932",
  "FILL_187_2353",
  "FILL_187_2787",
  "FILL_187_3639",
  "FILL_187_3647",
  "FILL_187_3662",
  "FILL_187_3670",
  "FILL_187_3678",
  "FILL_187_3686",
  "FILL_187_4054",
  "FILL_187_4062",
  "FILL_187_4070",
  "FILL_187_631",
  "FILL_187_639",
  "FILL_187_647",
  "FILL_187_655",
  "FILL_187_663",
  "FILL_188_1906",
  "FILL_188_1914",
  "FILL_188_1922",
  "FILL_188_1930",
  "FILL_188_1938",
  "FILL_188_2346",
  "FILL_188_2354",
  "FILL_188_2362",
  "FILL_188_2741",
  "FILL_188_2749",
  "FILL_188_3645",
  "FILL_188_3653",
  "FILL_188_3661",
  "FILL_188_3669",
  "FILL_188_3677",
  "FILL_188_3685",
  "FILL_188_4049",
  "FILL_188_4057",
  "FILL_188_4065",
  "FILL_188_4073",
  "FILL_188_4081",
  "FILL_189_1483",
  "FILL_189_1491",
  "FILL_189_1497",
  "FILL_189_1898",
  "FILL_189_1906",
  "FILL_189_1914",
  "FILL_189_1922",
  "FILL_189_1930",
  "FILL_189_1938",
  "FILL_189_1946",
  "FILL_189_2338",
  "FILL_189_2346",
  "FILL_189_2354",
  "FILL_189_2362",
  "FILL_189_2370",
  "FILL_189_2764",
  "FILL_189_2772",
  "FILL_189_2780",
  "FILL_189_2788",
  "FILL_189_2796",
  "FILL_189_3197",
  "FILL_189_3205",
  "FILL_189_3647",
  "FILL_189_3655",
  "FILL_189_3663",
  "FILL_189_4039",
  "FILL_189_4047",
  "FILL_189_4055",
  "FILL_189_4063",
  "FILL_189_4071",
  "FILL_189_4079",
  "FILL_189_4087",
  "FILL_189_628",
  "FILL_189_636",
  "FILL_189_644",
  "FILL_189_652",
  "FILL_189_660",
  "FILL_189_668",
  "FILL_189_676",
  "FILL_190_2325",
  "FILL_190_2333",
  "FILL_190_2341",
  "FILL_190_2349",
  "FILL_190_2357",
  "FILL_190_2365",
  "FILL_190_2373",
  "FILL_190_2381",
  "FILL_190_2812",
  "FILL_190_3185",
  "FILL_190_3193",
  "FILL_190_3201",
  "FILL_191_1486",
  "FILL_191_1494",
  "FILL_191_1918",
  "FILL_191_1926",
  "FILL_191_2757",
  "FILL_191_2765",
  "FILL_191_2773",
  "FILL_191_2781",
  "FILL_191_2789",
  "FILL_191_3646",
  "FILL_191_3654",
  "FILL_192_1505",
  "FILL_192_1513",
  "FILL_192_2347",
  "FILL_192_2355",
  "FILL_192_2363",
  "FILL_192_3168",
  "FILL_192_3176",
  "FILL_192_3187",
  "FILL_192_3195",
  "FILL_192_3203",
  "FILL_192_3211",
  "FILL_192_3219",
  "FILL_192_3227",
  "FILL_192_3235",
  "FILL_192_3243",
  "FILL_193_1468",
  "FILL_193_1476",
  "FILL_193_1484",
  "FILL_193_1492",
  "FILL_193_1500",
  "FILL_193_1508",
  "FILL_193_1516",
  "FILL_193_1524",
  "FILL_193_1528",
  "FILL_193_2347",
  "FILL_193_2355",
  "FILL_193_2759",
  "FILL_193_2767",
  "FILL_193_2775",
  "FILL_193_3204",
  "FILL_193_3212",
  "FILL_194_1490",
  "FILL_194_2747",
  "FILL_194_2755",
  "FILL_194_2767",
  "FILL_194_2797",
  "FILL_194_3209",
  "FILL_196_1495",
  "FILL_196_1503",
  "FILL_196_1511",
  "FILL_196_2757",
  "FILL_196_2765",
  "FILL_196_2773",
  "FILL_196_3199",
  "FILL_196_3207",
  "FILL_196_3215",
  "FILL_20_2349",
  "FILL_20_2357",
  "FILL_215_2808",
  "FILL_216_2805",
  "FILL_217_2786",
  "FILL_217_2794",
  "FILL_217_2802",
  "FILL_217_2811",
  "FILL_217_2819",
  "FILL_218_2793",
  "FILL_218_2797",
  "FILL_218_2823",
  "FILL_218_2831",
  "FILL_219_2786",
  "FILL_219_2794",
  "FILL_219_2802",
  "FILL_219_2810",
  "FILL_219_2818",
  "FILL_219_2826",
  "FILL_219_2834",
  "FILL_21_2344",
  "FILL_21_2352",
  "FILL_21_2360",
  "FILL_221_1080",
  "FILL_221_2790",
  "FILL_223_1096",
  "FILL_223_2808",
  "FILL_224_1052",
  "FILL_224_1060",
  "FILL_224_1068",
  "FILL_224_1076",
  "FILL_224_1078",
  "FILL_225_1106",
  "FILL_225_1114",
  "FILL_225_3631",
  "FILL_226_1037",
  "FILL_226_1041",
  "FILL_226_1063",
  "FILL_226_1071",
  "FILL_226_1079",
  "FILL_226_1087",
  "FILL_226_1095",
  "FILL_226_1107",
  "FILL_226_1115",
  "FILL_227_1503",
  "FILL_227_1511",
  "FILL_227_1519",
  "FILL_227_3622",
  "FILL_227_3630",
  "FILL_227_3638",
  "FILL_228_1050",
  "FILL_228_1058",
  "FILL_228_1495",
  "FILL_228_1503",
  "FILL_228_1511",
  "FILL_228_1519",
  "FILL_228_1527",
  "FILL_228_3647",
  "FILL_228_3655",
  "FILL_228_3663",
  "FILL_229_3621",
  "FILL_229_3629",
  "FILL_229_3637",
  "FILL_229_3645",
  "FILL_229_3653",
  "FILL_229_3661",
  "FILL_229_3669",
  "FILL_229_3677",
  "FILL_22_2333",
  "FILL_22_2341",
  "FILL_22_2349",
  "FILL_22_2357",
  "FILL_230_1087",
  "FILL_230_1483",
  "FILL_230_1492",
  "FILL_230_1500",
  "FILL_230_1508",
  "FILL_230_1516",
  "FILL_230_1524",
  "FILL_230_1532",
  "FILL_230_1540",
  "FILL_230_1927",
  "FILL_230_1935",
  "FILL_230_1939",
  "FILL_230_3606",
  "FILL_231_1929",
  "FILL_231_1937",
  "FILL_231_3214",
  "FILL_232_1505",
  "FILL_232_1513",
  "FILL_232_1515",
  "FILL_232_3197",
  "FILL_232_3205",
  "FILL_232_3213",
  "FILL_233_1919",
  "FILL_233_1927",
  "FILL_233_1935",
  "FILL_233_1937",
  "FILL_233_3178",
  "FILL_233_3621",
  "FILL_233_3629",
  "FILL_233_3637",
  "FILL_233_4072",
  "FILL_234_1895",
  "FILL_234_3641",
  "FILL_235_1917",
  "FILL_235_1925",
  "FILL_235_1933",
  "FILL_235_1941",
  "FILL_235_1949",
  "FILL_235_1957",
  "FILL_235_3199",
  "FILL_235_3207",
  "FILL_235_3215",
  "FILL_235_3223",
  "FILL_235_3231",
  "FILL_235_3239",
  "FILL_236_1903",
  "FILL_236_1944",
  "FILL_236_1952",
  "FILL_236_1969",
  "FILL_236_1977",
  "FILL_236_3163",
  "FILL_236_3171",
  "FILL_236_3175",
  "FILL_236_3185",
  "FILL_236_3193",
  "FILL_236_3201",
  "FILL_236_3209",
  "FILL_236_3217",
  "FILL_236_3219",
  "FILL_236_608",
  "FILL_236_616",
  "FILL_236_624",
  "FILL_236_632",
  "FILL_236_640",
  "FILL_236_648",
  "FILL_236_656",
  "FILL_237_626",
  "FILL_238_4041",
  "FILL_238_4045",
  "FILL_239_1955",
  "FILL_23_2327",
  "FILL_23_2335",
  "FILL_23_2343",
  "FILL_23_2351",
  "FILL_23_2359",
  "FILL_23_2367",
  "FILL_23_2375",
  "FILL_23_4131",
  "FILL_23_4139",
  "FILL_241_3996",
  "FILL_241_4004",
  "FILL_241_4012",
  "FILL_241_4029",
  "FILL_241_4037",
  "FILL_241_4045",
  "FILL_241_4053",
  "FILL_241_4061",
  "FILL_241_4069",
  "FILL_241_4077",
  "FILL_241_4085",
  "FILL_241_4093",
  "FILL_241_4101",
  "FILL_241_4120",
  "FILL_241_4128",
  "FILL_241_620",
  "FILL_241_628",
  "FILL_241_636",
  "FILL_241_644",
  "FILL_241_652",
  "FILL_241_660",
  "FILL_241_672",
  "FILL_241_680",
  "FILL_241_692",
  "FILL_241_700",
  "FILL_241_708",
  "FILL_241_712",
  "FILL_242_2377",
  "FILL_242_2385",
  "FILL_243_2370",
  "FILL_243_2378",
  "FILL_243_2386",
  "FILL_243_2394",
  "FILL_244_2354",
  "FILL_244_2362",
  "FILL_244_2370",
  "FILL_244_2378",
  "FILL_244_2386",
  "FILL_244_2394",
  "FILL_244_2402",
  "FILL_244_2410",
  "FILL_245_2369",
  "FILL_245_2377",
  "FILL_245_2385",
  "FILL_245_2393",
  "FILL_245_2401",
  "FILL_246_2381",
  "FILL_246_2389",
  "FILL_247_2385",
  "FILL_24_1490",
  "FILL_24_1498",
  "FILL_24_1506",
  "FILL_24_4123",
  "FILL_24_4131",
  "FILL_24_4139",
  "FILL_24_4147",
  "FILL_25_1066",
  "FILL_25_1074",
  "FILL_25_1482",
  "FILL_25_1490",
  "FILL_25_1498",
  "FILL_25_1506",
  "FILL_25_1514",
  "FILL_25_210",
  "FILL_25_218",
  "FILL_25_4123",
  "FILL_25_4131",
  "FILL_25_4139",
  "FILL_25_4147",
  "FILL_25_4155",
  "FILL_25_4494",
  "FILL_25_4502",
  "FILL_25_634",
  "FILL_25_642",
  "FILL_26_1050",
  "FILL_26_1058",
  "FILL_26_1066",
  "FILL_26_1074",
  "FILL_26_1082",
  "FILL_26_1474",
  "FILL_26_1482",
  "FILL_26_1490",
  "FILL_26_1498",
  "FILL_26_1506",
  "FILL_26_1514",
  "FILL_26_194",
  "FILL_26_202",
  "FILL_26_210",
  "FILL_26_218",
  "FILL_26_226",
  "FILL_26_2346",
  "FILL_26_2354",
  "FILL_26_4123",
  "FILL_26_4131",
  "FILL_26_4139",
  "FILL_26_4141",
  "FILL_26_4479",
  "FILL_26_4487",
  "FILL_26_4495",
  "FILL_26_4503",
  "FILL_26_4511",
  "FILL_26_626",
  "FILL_26_634",
  "FILL_26_642",
  "FILL_26_650",
  "FILL_27_1050",
  "FILL_27_1058",
  "FILL_27_1066",
  "FILL_27_1074",
  "FILL_27_1082",
  "FILL_27_1090",
  "FILL_27_186",
  "FILL_27_1927",
  "FILL_27_194",
  "FILL_27_202",
  "FILL_27_210",
  "FILL_27_218",
  "FILL_27_226",
  "FILL_27_4131",
  "FILL_27_4139",
  "FILL_27_4475",
  "FILL_27_4483",
  "FILL_27_4491",
  "FILL_27_4499",
  "FILL_27_4507",
  "FILL_27_4515",
  "FILL_27_618",
  "FILL_27_626",
  "FILL_27_634",
  "FILL_27_642",
  "FILL_27_650",
  "FILL_27_658",
  "FILL_28_1058",
  "FILL_28_1066",
  "FILL_28_1074",
  "FILL_28_1082",
  "FILL_28_1487",
  "FILL_28_1495",
  "FILL_28_1503",
  "FILL_28_194",
  "FILL_28_202",
  "FILL_28_210",
  "FILL_28_218",
  "FILL_28_4479",
  "FILL_28_4487",
  "FILL_28_4495",
  "FILL_28_4503",
  "FILL_28_626",
  "FILL_28_634",
  "FILL_28_642",
  "FILL_28_650",
  "FILL_295_2359",
  "FILL_296_2361",
  "FILL_296_2369",
  "FILL_297_2345",
  "FILL_297_2353",
  "FILL_297_2361",
  "FILL_297_2369",
  "FILL_297_2377",
  "FILL_298_2337",
  "FILL_298_2345",
  "FILL_298_2353",
  "FILL_298_2361",
  "FILL_298_2369",
  "FILL_298_2377",
  "FILL_298_2385",
  "FILL_299_187",
  "FILL_299_195",
  "FILL_299_203",
  "FILL_299_211",
  "FILL_299_219",
  "FILL_299_227",
  "FILL_299_2342",
  "FILL_299_235",
  "FILL_299_2350",
  "FILL_299_2358",
  "FILL_299_2366",
  "FILL_299_2374",
  "FILL_299_2472",
  "FILL_299_2480",
  "FILL_299_2670",
  "FILL_299_2678",
  "FILL_299_3258",
  "FILL_299_3266",
  "FILL_299_3274",
  "FILL_299_4280",
  "FILL_299_4288",
  "FILL_299_4296",
  "FILL_299_4304",
  "FILL_299_4312",
  "FILL_299_4320",
  "FILL_299_4328",
  "FILL_299_4472",
  "FILL_299_4480",
  "FILL_299_4488",
  "FILL_299_4496",
  "FILL_299_4504",
  "FILL_299_4512",
  "FILL_299_4520",
  "FILL_29_1062",
  "FILL_29_1070",
  "FILL_29_1928",
  "FILL_29_1941",
  "FILL_29_1949",
  "FILL_29_210",
  "FILL_29_218",
  "FILL_29_4494",
  "FILL_29_4502",
  "FILL_29_634",
  "FILL_29_642",
  "FILL_300_1067",
  "FILL_300_1075",
  "FILL_300_1083",
  "FILL_300_1091",
  "FILL_300_1099",
  "FILL_300_1107",
  "FILL_300_1115",
  "FILL_300_1119",
  "FILL_300_194",
  "FILL_300_202",
  "FILL_300_210",
  "FILL_300_218",
  "FILL_300_226",
  "FILL_300_2354",
  "FILL_300_2362",
  "FILL_300_2370",
  "FILL_300_2479",
  "FILL_300_3573",
  "FILL_300_3581",
  "FILL_300_3589",
  "FILL_300_3597",
  "FILL_300_3605",
  "FILL_300_3613",
  "FILL_300_3621",
  "FILL_300_3629",
  "FILL_300_4286",
  "FILL_300_4294",
  "FILL_300_4302",
  "FILL_300_4310",
  "FILL_300_4318",
  "FILL_300_4478",
  "FILL_300_4486",
  "FILL_300_4494",
  "FILL_300_4502",
  "FILL_300_4510",
  "FILL_301_1029",
  "FILL_301_1037",
  "FILL_301_1045",
  "FILL_301_1049",
  "FILL_301_1076",
  "FILL_301_1084",
  "FILL_301_1109",
  "FILL_301_1117",
  "FILL_301_202",
  "FILL_301_210",
  "FILL_301_218",
  "FILL_301_3284",
  "FILL_301_3288",
  "FILL_301_4289",
  "FILL_301_4297",
  "FILL_301_4305",
  "FILL_301_4489",
  "FILL_301_4497",
  "FILL_301_4505",
  "FILL_301_610",
  "FILL_301_618",
  "FILL_301_626",
  "FILL_301_634",
  "FILL_301_642",
  "FILL_301_650",
  "FILL_301_658",
  "FILL_301_666",
  "FILL_302_1453",
  "FILL_302_1461",
  "FILL_302_1469",
  "FILL_302_1987",
  "FILL_302_210",
  "FILL_302_2439",
  "FILL_302_2447",
  "FILL_302_2455",
  "FILL_302_2463",
  "FILL_302_2471",
  "FILL_302_2479",
  "FILL_302_3236",
  "FILL_302_3249",
  "FILL_302_3257",
  "FILL_302_3265",
  "FILL_302_3273",
  "FILL_302_3281",
  "FILL_302_3285",
  "FILL_302_4294",
  "FILL_302_4302",
  "FILL_302_4494",
  "FILL_302_621",
  "FILL_302_629",
  "FILL_302_637",
  "FILL_302_645",
  "FILL_302_653",
  "FILL_303_1062",
  "FILL_303_1077",
  "FILL_303_1085",
  "FILL_303_1465",
  "FILL_303_1473",
  "FILL_303_2451",
  "FILL_303_2459",
  "FILL_303_2475",
  "FILL_303_2483",
  "FILL_303_2531",
  "FILL_303_2539",
  "FILL_303_2547",
  "FILL_303_2555",
  "FILL_303_2563",
  "FILL_303_2571",
  "FILL_303_2579",
  "FILL_303_2587",
  "FILL_303_628",
  "FILL_303_636",
  "FILL_303_644",
  "FILL_303_652",
  "FILL_304_1057",
  "FILL_304_1065",
  "FILL_304_1438",
  "FILL_304_1446",
  "FILL_304_1450",
  "FILL_304_1487",
  "FILL_304_1495",
  "FILL_304_3246",
  "FILL_304_3254",
  "FILL_304_3262",
  "FILL_304_3270",
  "FILL_304_3278",
  "FILL_304_3598",
  "FILL_304_3606",
  "FILL_304_3614",
  "FILL_304_3622",
  "FILL_304_3630",
  "FILL_304_634",
  "FILL_304_642",
  "FILL_305_1088",
  "FILL_305_1096",
  "FILL_305_1437",
  "FILL_305_1445",
  "FILL_305_1453",
  "FILL_305_1461",
  "FILL_305_1469",
  "FILL_305_1477",
  "FILL_305_1485",
  "FILL_305_1493",
  "FILL_305_1959",
  "FILL_305_1978",
  "FILL_305_1982",
  "FILL_305_2018",
  "FILL_305_2026",
  "FILL_305_2034",
  "FILL_305_2042",
  "FILL_305_2050",
  "FILL_305_2058",
  "FILL_305_2066",
  "FILL_305_2074",
  "FILL_305_2082",
  "FILL_305_2090",
  "FILL_305_2098",
  "FILL_305_2106",
  "FILL_305_2114",
  "FILL_305_2457",
  "FILL_305_3253",
  "FILL_305_3261",
  "FILL_305_3269",
  "FILL_305_3605",
  "FILL_305_3613",
  "FILL_305_3621",
  "FILL_307_1450",
  "FILL_307_1458",
  "FILL_307_1466",
  "FILL_308_2481",
  "FILL_30_1909",
  "FILL_30_1917",
  "FILL_30_1925",
  "FILL_30_1933",
  "FILL_30_1941",
  "FILL_30_1949",
  "FILL_30_1957",
  "FILL_31_1915",
  "FILL_31_1923",
  "FILL_31_1931",
  "FILL_31_1939",
  "FILL_31_1947",
  "FILL_32_1917",
  "FILL_32_1925",
  "FILL_32_1933",
  "FILL_32_1941",
  "FILL_33_1931",
  "FILL_351_2385",
  "FILL_351_2393",
  "FILL_351_2401",
  "FILL_352_2377",
  "FILL_352_2385",
  "FILL_352_2393",
  "FILL_352_2401",
  "FILL_352_2409",
  "FILL_353_2377",
  "FILL_353_2385",
  "FILL_353_2393",
  "FILL_353_2401",
  "FILL_353_2409",
  "FILL_354_2388",
  "FILL_354_2396",
  "FILL_354_2404",
  "FILL_355_2385",
  "FILL_355_2393",
  "FILL_355_2401",
  "FILL_365_1373",
  "FILL_365_1381",
  "FILL_365_1389",
  "FILL_365_1393",
  "FILL_365_1398",
  "FILL_365_1406",
  "FILL_365_1414",
  "FILL_365_3242",
  "FILL_365_3250",
  "FILL_365_3258",
  "FILL_366_1366",
  "FILL_366_1374",
  "FILL_366_1382",
  "FILL_366_1390",
  "FILL_366_1398",
  "FILL_366_1406",
  "FILL_366_1414",
  "FILL_367_1077",
  "FILL_367_1081",
  "FILL_367_3268",
  "FILL_367_3272",
  "FILL_368_3248",
  "FILL_369_1074",
  "FILL_369_1082",
  "FILL_369_1105",
  "FILL_369_1113",
  "FILL_369_1384",
  "FILL_369_1392",
  "FILL_369_1400",
  "FILL_369_1408",
  "FILL_369_3212",
  "FILL_369_3220",
  "FILL_369_3228",
  "FILL_369_3236",
  "FILL_369_3244",
  "FILL_369_3252",
  "FILL_369_3260",
  "FILL_369_3268",
  "FILL_370_1031",
  "FILL_370_1039",
  "FILL_370_1057",
  "FILL_370_1073",
  "FILL_370_1081",
  "FILL_370_1089",
  "FILL_370_1097",
  "FILL_370_1105",
  "FILL_370_1113",
  "FILL_370_1121",
  "FILL_370_1129",
  "FILL_370_1137",
  "FILL_370_1145",
  "FILL_372_3231",
  "FILL_372_3239",
  "FILL_372_3247",
  "FILL_372_3255",
  "FILL_372_3263",
  "FILL_373_4005",
  "FILL_373_4013",
  "FILL_373_4037",
  "FILL_373_4045",
  "FILL_373_4049",
  "FILL_374_1111",
  "FILL_374_2713",
  "FILL_374_2717",
  "FILL_374_3250",
  "FILL_374_3996",
  "FILL_374_4020",
  "FILL_375_1950",
  "FILL_375_1954",
  "FILL_375_2716",
  "FILL_375_2724",
  "FILL_375_3654",
  "FILL_375_3662",
  "FILL_375_4012",
  "FILL_375_4020",
  "FILL_375_4028",
  "FILL_375_4036",
  "FILL_375_4044",
  "FILL_375_4052",
  "FILL_375_598",
  "FILL_375_606",
  "FILL_375_614",
  "FILL_375_622",
  "FILL_375_630",
  "FILL_375_638",
  "FILL_376_1901",
  "FILL_376_1909",
  "FILL_376_1911",
  "FILL_376_1945",
  "FILL_376_1947",
  "FILL_376_4042",
  "FILL_376_4050",
  "FILL_376_4058",
  "FILL_376_614",
  "FILL_376_618",
  "FILL_376_641",
  "FILL_376_655",
  "FILL_377_1917",
  "FILL_377_1960",
  "FILL_377_3625",
  "FILL_377_3633",
  "FILL_377_3641",
  "FILL_377_3649",
  "FILL_377_3657",
  "FILL_377_3661",
  "FILL_377_3668",
  "FILL_377_3676",
  "FILL_377_4007",
  "FILL_377_4015",
  "FILL_377_4023",
  "FILL_377_4047",
  "FILL_377_580",
  "FILL_377_588",
  "FILL_377_596",
  "FILL_378_1915",
  "FILL_378_1923",
  "FILL_378_1931",
  "FILL_378_1939",
  "FILL_378_1947",
  "FILL_378_1951",
  "FILL_378_1953",
  "FILL_378_2682",
  "FILL_378_2690",
  "FILL_378_2698",
  "FILL_378_2706",
  "FILL_378_2714",
  "FILL_378_2722",
  "FILL_378_2730",
  "FILL_378_2734",
  "FILL_378_3642",
  "FILL_378_3650",
  "FILL_378_3658",
  "FILL_378_3666",
  "FILL_378_3670",
  "FILL_378_4046",
  "FILL_378_4054",
  "FILL_378_575",
  "FILL_378_583",
  "FILL_378_629",
  "FILL_378_637",
  "FILL_378_645",
  "FILL_379_1945",
  "FILL_379_1949",
  "FILL_379_1959",
  "FILL_379_1967",
  "FILL_379_1975",
  "FILL_379_2686",
  "FILL_379_2694",
  "FILL_379_2702",
  "FILL_379_2710",
  "FILL_379_2712",
  "FILL_379_3644",
  "FILL_379_3652",
  "FILL_379_3660",
  "FILL_379_605",
  "FILL_379_613",
  "FILL_380_1918",
  "FILL_380_1926",
  "FILL_380_1930",
  "FILL_380_2701",
  "FILL_380_2709",
  "FILL_380_2721",
  "FILL_380_2729",
  "FILL_380_3660",
  "FILL_380_634",
  "FILL_381_3640",
  "FILL_382_1913",
  "FILL_382_1921",
  "FILL_382_1929",
  "FILL_382_1941",
  "FILL_382_1949",
  "FILL_382_3637",
  "FILL_382_3645",
  "FILL_39_3194",
  "FILL_39_3202",
  "FILL_39_3206",
  "FILL_39_3215",
  "FILL_39_3219",
  "FILL_39_3221",
  "FILL_39_3230",
  "FILL_39_3238",
  "FILL_39_3246",
  "FILL_39_3254",
  "FILL_402_1502",
  "FILL_404_1863",
  "FILL_404_1871",
  "FILL_404_2353",
  "FILL_404_2729",
  "FILL_404_2737",
  "FILL_404_3236",
  "FILL_404_3244",
  "FILL_404_3248",
  "FILL_404_3567",
  "FILL_404_3575",
  "FILL_404_3583",
  "FILL_404_3591",
  "FILL_404_3599",
  "FILL_404_3607",
  "FILL_405_1489",
  "FILL_405_1497",
  "FILL_405_1507",
  "FILL_405_1515",
  "FILL_405_1885",
  "FILL_405_2339",
  "FILL_405_2347",
  "FILL_405_2355",
  "FILL_405_2363",
  "FILL_405_2723",
  "FILL_405_2731",
  "FILL_405_2739",
  "FILL_405_3231",
  "FILL_405_3239",
  "FILL_405_3243",
  "FILL_405_3257",
  "FILL_405_3265",
  "FILL_405_4062",
  "FILL_405_4070",
  "FILL_405_637",
  "FILL_406_1473",
  "FILL_406_1477",
  "FILL_406_1484",
  "FILL_406_1492",
  "FILL_406_1500",
  "FILL_406_1508",
  "FILL_406_1516",
  "FILL_406_1524",
  "FILL_406_1532",
  "FILL_406_1540",
  "FILL_406_1860",
  "FILL_406_1868",
  "FILL_406_1876",
  "FILL_406_2334",
  "FILL_406_2342",
  "FILL_406_2350",
  "FILL_406_2366",
  "FILL_406_2718",
  "FILL_406_2726",
  "FILL_406_2734",
  "FILL_406_2742",
  "FILL_406_2750",
  "FILL_406_3573",
  "FILL_406_3581",
  "FILL_406_3589",
  "FILL_406_3597",
  "FILL_406_3605",
  "FILL_406_4055",
  "FILL_406_4063",
  "FILL_406_4071",
  "FILL_406_4079",
  "FILL_406_627",
  "FILL_406_635",
  "FILL_406_643",
  "FILL_407_1062",
  "FILL_407_1500",
  "FILL_407_1504",
  "FILL_407_2325",
  "FILL_407_2333",
  "FILL_407_2341",
  "FILL_407_2349",
  "FILL_407_2357",
  "FILL_407_2365",
  "FILL_407_2373",
  "FILL_407_2381",
  "FILL_407_2709",
  "FILL_407_2717",
  "FILL_407_2725",
  "FILL_407_2733",
  "FILL_407_2741",
  "FILL_407_2749",
  "FILL_407_3241",
  "FILL_407_3252",
  "FILL_407_3268",
  "FILL_407_3276",
  "FILL_407_3284",
  "FILL_407_3610",
  "FILL_407_3614",
  "FILL_407_4044",
  "FILL_407_4052",
  "FILL_407_4060",
  "FILL_407_4068",
  "FILL_407_4076",
  "FILL_407_4084",
  "FILL_407_618",
  "FILL_407_626",
  "FILL_408_1071",
  "FILL_408_1514",
  "FILL_408_1522",
  "FILL_408_1861",
  "FILL_408_1869",
  "FILL_408_1896",
  "FILL_408_1904",
  "FILL_408_3567",
  "FILL_408_3575",
  "FILL_408_3583",
  "FILL_408_3587",
  "FILL_408_4051",
  "FILL_408_4059",
  "FILL_408_4067",
  "FILL_408_4075",
  "FILL_408_609",
  "FILL_408_617",
  "FILL_408_625",
  "FILL_408_633",
  "FILL_408_641",
  "FILL_408_649",
  "FILL_408_657",
  "FILL_408_665",
  "FILL_409_1026",
  "FILL_409_1098",
  "FILL_409_1106",
  "FILL_409_1496",
  "FILL_409_1504",
  "FILL_409_1512",
  "FILL_409_1846",
  "FILL_409_1854",
  "FILL_409_1862",
  "FILL_409_1870",
  "FILL_409_1878",
  "FILL_409_1886",
  "FILL_409_1894",
  "FILL_409_2341",
  "FILL_409_2349",
  "FILL_409_2724",
  "FILL_409_2732",
  "FILL_409_2740",
  "FILL_409_3235",
  "FILL_409_3243",
  "FILL_409_3251",
  "FILL_409_3259",
  "FILL_409_3267",
  "FILL_409_3275",
  "FILL_409_3283",
  "FILL_409_3592",
  "FILL_409_3600",
  "FILL_409_4062",
  "FILL_409_4070",
  "FILL_409_617",
  "FILL_409_625",
  "FILL_409_633",
  "FILL_409_641",
  "FILL_409_649",
  "FILL_410_1047",
  "FILL_410_1055",
  "FILL_410_1063",
  "FILL_410_1071",
  "FILL_410_1079",
  "FILL_410_1098",
  "FILL_410_1102",
  "FILL_410_3586",
  "FILL_411_1028",
  "FILL_411_1036",
  "FILL_411_1044",
  "FILL_411_1875",
  "FILL_411_1883",
  "FILL_411_1891",
  "FILL_412_1851",
  "FILL_412_1859",
  "FILL_412_3223",
  "FILL_412_3231",
  "FILL_413_1044",
  "FILL_413_1052",
  "FILL_414_1052",
  "FILL_414_1060",
  "FILL_414_1866",
  "FILL_414_1874",
  "FILL_414_3245",
  "FILL_414_3253",
  "FILL_414_3261",
  "FILL_415_1062",
  "FILL_415_1070",
  "FILL_41_3207",
  "FILL_41_3215",
  "FILL_41_3223",
  "FILL_41_3231",
  "FILL_41_3239",
  "FILL_41_3247",
  "FILL_41_3255",
  "FILL_41_3263",
  "FILL_43_3189",
  "FILL_453_1911",
  "FILL_453_1919",
  "FILL_453_1927",
  "FILL_453_1935",
  "FILL_455_1061",
  "FILL_455_1065",
  "FILL_455_1484",
  "FILL_455_2755",
  "FILL_455_3195",
  "FILL_455_3203",
  "FILL_455_3211",
  "FILL_455_3219",
  "FILL_456_3612",
  "FILL_456_4067",
  "FILL_456_4075",
  "FILL_456_636",
  "FILL_456_644",
  "FILL_457_1043",
  "FILL_457_1051",
  "FILL_457_1059",
  "FILL_457_1067",
  "FILL_457_1075",
  "FILL_457_1083",
  "FILL_457_1891",
  "FILL_457_1899",
  "FILL_457_1907",
  "FILL_457_1915",
  "FILL_457_1923",
  "FILL_457_1931",
  "FILL_457_1939",
  "FILL_457_1947",
  "FILL_457_1955",
  "FILL_457_1963",
  "FILL_458_1033",
  "FILL_458_1041",
  "FILL_458_1049",
  "FILL_458_1057",
  "FILL_458_1065",
  "FILL_458_1073",
  "FILL_458_1081",
  "FILL_458_1098",
  "FILL_458_1106",
  "FILL_458_1459",
  "FILL_458_1467",
  "FILL_458_1475",
  "FILL_458_1483",
  "FILL_458_1491",
  "FILL_458_1499",
  "FILL_458_1507",
  "FILL_458_1515",
  "FILL_458_1523",
  "FILL_458_1531",
  "FILL_458_1539",
  "FILL_458_2353",
  "FILL_458_2729",
  "FILL_458_2737",
  "FILL_458_2745",
  "FILL_458_2753",
  "FILL_458_2761",
  "FILL_458_2769",
  "FILL_458_2777",
  "FILL_458_3172",
  "FILL_458_3180",
  "FILL_458_3188",
  "FILL_458_3196",
  "FILL_458_3204",
  "FILL_458_3212",
  "FILL_458_3220",
  "FILL_458_3228",
  "FILL_458_3236",
  "FILL_458_3244",
  "FILL_458_4041",
  "FILL_458_4049",
  "FILL_458_4057",
  "FILL_458_4065",
  "FILL_458_4073",
  "FILL_458_4081",
  "FILL_458_4089",
  "FILL_458_622",
  "FILL_458_630",
  "FILL_458_638",
  "FILL_458_646",
  "FILL_458_654",
  "FILL_458_662",
  "FILL_459_1477",
  "FILL_459_1485",
  "FILL_459_1493",
  "FILL_459_1501",
  "FILL_459_1509",
  "FILL_459_1517",
  "FILL_459_1525",
  "FILL_459_1898",
  "FILL_459_1906",
  "FILL_459_1914",
  "FILL_459_2346",
  "FILL_459_2354",
  "FILL_459_2362",
  "FILL_459_2727",
  "FILL_459_2735",
  "FILL_459_2743",
  "FILL_459_2751",
  "FILL_459_2759",
  "FILL_459_2767",
  "FILL_459_2775",
  "FILL_459_3176",
  "FILL_459_3627",
  "FILL_459_3635",
  "FILL_459_4036",
  "FILL_459_4052",
  "FILL_459_4060",
  "FILL_459_4068",
  "FILL_459_4076",
  "FILL_459_4084",
  "FILL_459_4092",
  "FILL_459_4100",
  "FILL_459_613",
  "FILL_459_621",
  "FILL_459_629",
  "FILL_459_637",
  "FILL_459_645",
  "FILL_459_653",
  "FILL_459_661",
  "FILL_459_669",
  "FILL_460_1071",
  "FILL_460_2338",
  "FILL_460_2346",
  "FILL_460_2354",
  "FILL_460_2362",
  "FILL_460_2370",
  "FILL_460_4055",
  "FILL_460_4092",
  "FILL_460_626",
  "FILL_461_2325",
  "FILL_461_2333",
  "FILL_461_2341",
  "FILL_461_2349",
  "FILL_461_2357",
  "FILL_461_2365",
  "FILL_461_2373",
  "FILL_461_2742",
  "FILL_461_3593",
  "FILL_462_2762",
  "FILL_462_3557",
  "FILL_462_3573",
  "FILL_462_3616",
  "FILL_462_3624",
  "FILL_462_3631",
  "FILL_463_2339",
  "FILL_463_2347",
  "FILL_463_2355",
  "FILL_463_3635",
  "FILL_463_3647",
  "FILL_464_3526",
  "FILL_464_3569",
  "FILL_464_3581",
  "FILL_464_3589",
  "FILL_464_3597",
  "FILL_464_3605",
  "FILL_464_3613",
  "FILL_464_3662",
  "FILL_464_3670",
  "FILL_464_3678",
  "FILL_49_3636",
  "FILL_514_2345",
  "FILL_514_2353",
  "FILL_514_490",
  "FILL_514_498",
  "FILL_515_2337",
  "FILL_515_2345",
  "FILL_515_2353",
  "FILL_515_2361",
  "FILL_515_2369",
  "FILL_515_489",
  "FILL_515_497",
  "FILL_515_505",
  "FILL_516_2329",
  "FILL_516_2337",
  "FILL_516_2345",
  "FILL_516_2353",
  "FILL_516_2361",
  "FILL_516_2369",
  "FILL_516_2377",
  "FILL_517_2345",
  "FILL_517_2353",
  "FILL_517_2361",
  "FILL_517_2369",
  "FILL_517_466",
  "FILL_517_474",
  "FILL_517_482",
  "FILL_517_490",
  "FILL_517_498",
  "FILL_517_506",
  "FILL_518_2353",
  "FILL_518_462",
  "FILL_518_470",
  "FILL_518_478",
  "FILL_518_486",
  "FILL_518_494",
  "FILL_518_502",
  "FILL_518_510",
  "FILL_518_518",
  "FILL_51_2743",
  "FILL_51_2751",
  "FILL_51_2759",
  "FILL_51_2767",
  "FILL_51_2775",
  "FILL_51_2783",
  "FILL_51_2791",
  "FILL_51_2799",
  "FILL_51_2807",
  "FILL_520_480",
  "FILL_522_1036",
  "FILL_522_1044",
  "FILL_522_1052",
  "FILL_522_1060",
  "FILL_522_1068",
  "FILL_522_1076",
  "FILL_522_2759",
  "FILL_522_2767",
  "FILL_522_2775",
  "FILL_522_2783",
  "FILL_522_2791",
  "FILL_522_2799",
  "FILL_522_2807",
  "FILL_522_3183",
  "FILL_522_3191",
  "FILL_522_3199",
  "FILL_522_3207",
  "FILL_522_3215",
  "FILL_522_3223",
  "FILL_522_3231",
  "FILL_522_3615",
  "FILL_522_3623",
  "FILL_522_3631",
  "FILL_522_3639",
  "FILL_522_3647",
  "FILL_522_3655",
  "FILL_522_3663",
  "FILL_522_4039",
  "FILL_522_4047",
  "FILL_522_4055",
  "FILL_522_4063",
  "FILL_522_4071",
  "FILL_522_4079",
  "FILL_522_4087",
  "FILL_522_4471",
  "FILL_522_4479",
  "FILL_522_4487",
  "FILL_522_4495",
  "FILL_522_4503",
  "FILL_522_4511",
  "FILL_522_4519",
  "FILL_523_1039",
  "FILL_523_1047",
  "FILL_523_1055",
  "FILL_523_1063",
  "FILL_523_1071",
  "FILL_523_1079",
  "FILL_523_1434",
  "FILL_523_1442",
  "FILL_523_1450",
  "FILL_523_230",
  "FILL_523_2766",
  "FILL_523_2774",
  "FILL_523_2782",
  "FILL_523_2790",
  "FILL_523_2798",
  "FILL_523_3190",
  "FILL_523_3198",
  "FILL_523_3206",
  "FILL_523_3214",
  "FILL_523_3222",
  "FILL_523_3622",
  "FILL_523_3630",
  "FILL_523_3638",
  "FILL_523_3646",
  "FILL_523_3654",
  "FILL_523_4052",
  "FILL_523_4060",
  "FILL_523_4068",
  "FILL_523_4076",
  "FILL_523_4084",
  "FILL_523_4476",
  "FILL_523_4484",
  "FILL_523_4492",
  "FILL_523_4500",
  "FILL_523_4508",
  "FILL_524_1046",
  "FILL_524_1054",
  "FILL_524_1062",
  "FILL_524_1070",
  "FILL_524_1440",
  "FILL_524_1448",
  "FILL_524_1456",
  "FILL_524_1464",
  "FILL_524_224",
  "FILL_524_232",
  "FILL_524_240",
  "FILL_524_2769",
  "FILL_524_2777",
  "FILL_524_2785",
  "FILL_524_2793",
  "FILL_524_3201",
  "FILL_524_3209",
  "FILL_524_3217",
  "FILL_524_3633",
  "FILL_524_3641",
  "FILL_524_3649",
  "FILL_524_4057",
  "FILL_524_4065",
  "FILL_524_4073",
  "FILL_524_4489",
  "FILL_524_4497",
  "FILL_524_4505",
  "FILL_525_1058",
  "FILL_525_1066",
  "FILL_525_1476",
  "FILL_525_178",
  "FILL_525_182",
  "FILL_525_189",
  "FILL_525_197",
  "FILL_525_205",
  "FILL_525_213",
  "FILL_525_221",
  "FILL_525_229",
  "FILL_525_237",
  "FILL_525_245",
  "FILL_525_2779",
  "FILL_525_3203",
  "FILL_525_3211",
  "FILL_525_3635",
  "FILL_525_4067",
  "FILL_525_4491",
  "FILL_525_4499",
  "FILL_526_1426",
  "FILL_526_1434",
  "FILL_526_1442",
  "FILL_526_1450",
  "FILL_526_1458",
  "FILL_527_229",
  "FILL_528_1422",
  "FILL_528_1434",
  "FILL_528_1442",
  "FILL_528_1450",
  "FILL_528_1458",
  "FILL_528_194",
  "FILL_528_202",
  "FILL_528_210",
  "FILL_528_218",
  "FILL_529_210",
  "FILL_530_1851",
  "FILL_530_1859",
  "FILL_530_1867",
  "FILL_530_1875",
  "FILL_530_1883",
  "FILL_530_1891",
  "FILL_530_1899",
  "FILL_530_1907",
  "FILL_530_1915",
  "FILL_530_1923",
  "FILL_530_1931",
  "FILL_536_1895",
  "FILL_536_1903",
  "FILL_536_1911",
  "FILL_536_1919",
  "FILL_536_1927",
  "FILL_53_2759",
  "FILL_53_2767",
  "FILL_53_2775",
  "FILL_53_2783",
  "FILL_53_2791",
  "FILL_53_2799",
  "FILL_53_3601",
  "FILL_53_3609",
  "FILL_53_3617",
  "FILL_53_3625",
  "FILL_53_3633",
  "FILL_53_3641",
  "FILL_53_3649",
  "FILL_53_3657",
  "FILL_53_3665",
  "FILL_53_3673",
  "FILL_549_1910",
  "FILL_551_2349",
  "FILL_551_2357",
  "FILL_552_1910",
  "FILL_552_1918",
  "FILL_552_2773",
  "FILL_552_2781",
  "FILL_553_1875",
  "FILL_553_1883",
  "FILL_553_1891",
  "FILL_553_1899",
  "FILL_553_1907",
  "FILL_553_1915",
  "FILL_553_1923",
  "FILL_553_1931",
  "FILL_553_2335",
  "FILL_553_2343",
  "FILL_553_2351",
  "FILL_553_2359",
  "FILL_553_2367",
  "FILL_554_1895",
  "FILL_554_1903",
  "FILL_554_1911",
  "FILL_554_1919",
  "FILL_554_1927",
  "FILL_554_2322",
  "FILL_554_2330",
  "FILL_554_2338",
  "FILL_554_2346",
  "FILL_554_2354",
  "FILL_554_2362",
  "FILL_554_2370",
  "FILL_554_2378",
  "FILL_556_2339",
  "FILL_556_2347",
  "FILL_556_2360",
  "FILL_556_2368",
  "FILL_556_2721",
  "FILL_556_2729",
  "FILL_556_2737",
  "FILL_556_2745",
  "FILL_556_2753",
  "FILL_556_2761",
  "FILL_556_2769",
  "FILL_556_2777",
  "FILL_556_2781",
  "FILL_557_1890",
  "FILL_557_1898",
  "FILL_557_1900",
  "FILL_557_1906",
  "FILL_557_1918",
  "FILL_557_1922",
  "FILL_557_2735",
  "FILL_557_2739",
  "FILL_557_2741",
  "FILL_557_2750",
  "FILL_557_2758",
  "FILL_557_2771",
  "FILL_557_2779",
  "FILL_557_2787",
  "FILL_557_2795",
  "FILL_55_3621",
  "FILL_55_3629",
  "FILL_55_3637",
  "FILL_55_3645",
  "FILL_55_3653",
  "FILL_561_657",
  "FILL_561_665",
  "FILL_562_649",
  "FILL_562_697",
  "FILL_564_638",
  "FILL_564_646",
  "FILL_564_650",
  "FILL_565_660",
  "FILL_565_668",
  "FILL_565_676",
  "FILL_565_684",
  "FILL_565_692",
  "FILL_565_700",
  "FILL_565_708",
  "FILL_565_716",
  "FILL_566_692",
  "FILL_566_700",
  "FILL_567_1477",
  "FILL_567_1485",
  "FILL_567_1493",
  "FILL_567_1495",
  "FILL_567_1521",
  "FILL_567_1529",
  "FILL_567_672",
  "FILL_567_680",
  "FILL_567_694",
  "FILL_567_698",
  "FILL_568_1152",
  "FILL_568_1160",
  "FILL_568_1452",
  "FILL_568_1460",
  "FILL_568_1502",
  "FILL_568_1510",
  "FILL_568_210",
  "FILL_568_218",
  "FILL_568_3208",
  "FILL_568_3216",
  "FILL_568_3632",
  "FILL_568_3640",
  "FILL_568_4064",
  "FILL_568_4072",
  "FILL_568_4496",
  "FILL_568_650",
  "FILL_568_652",
  "FILL_569_1133",
  "FILL_569_1137",
  "FILL_569_1139",
  "FILL_569_1144",
  "FILL_569_1152",
  "FILL_569_1160",
  "FILL_569_1168",
  "FILL_569_194",
  "FILL_569_202",
  "FILL_569_210",
  "FILL_569_218",
  "FILL_569_226",
  "FILL_569_3192",
  "FILL_569_3200",
  "FILL_569_3208",
  "FILL_569_3216",
  "FILL_569_3224",
  "FILL_569_3624",
  "FILL_569_3632",
  "FILL_569_3640",
  "FILL_569_3648",
  "FILL_569_4056",
  "FILL_569_4064",
  "FILL_569_4072",
  "FILL_569_4080",
  "FILL_569_4480",
  "FILL_569_4488",
  "FILL_569_4496",
  "FILL_569_4504",
  "FILL_569_686",
  "FILL_570_1163",
  "FILL_570_1171",
  "FILL_570_1175",
  "FILL_570_1475",
  "FILL_570_1483",
  "FILL_570_1491",
  "FILL_570_1499",
  "FILL_570_1507",
  "FILL_570_1515",
  "FILL_570_186",
  "FILL_570_194",
  "FILL_570_202",
  "FILL_570_210",
  "FILL_570_218",
  "FILL_570_226",
  "FILL_570_3192",
  "FILL_570_3200",
  "FILL_570_3208",
  "FILL_570_3216",
  "FILL_570_3224",
  "FILL_570_3232",
  "FILL_570_3616",
  "FILL_570_3624",
  "FILL_570_3632",
  "FILL_570_3640",
  "FILL_570_3648",
  "FILL_570_3656",
  "FILL_570_4048",
  "FILL_570_4056",
  "FILL_570_4064",
  "FILL_570_4072",
  "FILL_570_4080",
  "FILL_570_4088",
  "FILL_570_4472",
  "FILL_570_4480",
  "FILL_570_4488",
  "FILL_570_4496",
  "FILL_570_4504",
  "FILL_570_4512",
  "FILL_571_1136",
  "FILL_571_1144",
  "FILL_571_1152",
  "FILL_571_1160",
  "FILL_571_1168",
  "FILL_571_1176",
  "FILL_571_1495",
  "FILL_571_1499",
  "FILL_571_1505",
  "FILL_571_1525",
  "FILL_571_1533",
  "FILL_571_194",
  "FILL_571_202",
  "FILL_571_210",
  "FILL_571_218",
  "FILL_571_3200",
  "FILL_571_3208",
  "FILL_571_3216",
  "FILL_571_3224",
  "FILL_571_3624",
  "FILL_571_3632",
  "FILL_571_3640",
  "FILL_571_3648",
  "FILL_571_4056",
  "FILL_571_4064",
  "FILL_571_4072",
  "FILL_571_4080",
  "FILL_571_4480",
  "FILL_571_4488",
  "FILL_571_4496",
  "FILL_571_4504",
  "FILL_572_210",
  "FILL_572_218",
  "FILL_572_3208",
  "FILL_572_3216",
  "FILL_572_3632",
  "FILL_572_3640",
  "FILL_572_4064",
  "FILL_572_4072",
  "FILL_572_4496",
  "FILL_573_1159",
  "FILL_573_1167",
  "FILL_573_1517",
  "FILL_573_1521",
  "FILL_574_1159",
  "FILL_574_1491",
  "FILL_575_1514",
  "FILL_57_3639",
  "FILL_73_4490",
  "FILL_73_4498",
  "FILL_76_4466",
  "FILL_76_4478",
  "FILL_76_4486",
  "FILL_76_4494",
  "FILL_77_4506",
  "FILL_77_4514",
  "FILL_77_4516",
  "FILL_78_1918",
  "FILL_78_1926",
  "FILL_78_2777",
  "FILL_78_4478",
  "FILL_78_4486",
  "FILL_78_4494",
  "FILL_78_4502",
  "FILL_78_4510",
  "FILL_78_4518",
  "FILL_78_4526",
  "FILL_79_1061",
  "FILL_79_1069",
  "FILL_79_1500",
  "FILL_79_1508",
  "FILL_79_1913",
  "FILL_79_1921",
  "FILL_79_1929",
  "FILL_79_210",
  "FILL_79_218",
  "FILL_79_2769",
  "FILL_79_2777",
  "FILL_79_2785",
  "FILL_79_2793",
  "FILL_79_3209",
  "FILL_79_3217",
  "FILL_79_3633",
  "FILL_79_3641",
  "FILL_79_4065",
  "FILL_79_4510",
  "FILL_79_634",
  "FILL_79_642",
  "FILL_80_1050",
  "FILL_80_1058",
  "FILL_80_1066",
  "FILL_80_1074",
  "FILL_80_1082",
  "FILL_80_1505",
  "FILL_80_1513",
  "FILL_80_1903",
  "FILL_80_1911",
  "FILL_80_1919",
  "FILL_80_1927",
  "FILL_80_1935",
  "FILL_80_194",
  "FILL_80_1943",
  "FILL_80_202",
  "FILL_80_210",
  "FILL_80_218",
  "FILL_80_226",
  "FILL_80_2345",
  "FILL_80_2353",
  "FILL_80_2764",
  "FILL_80_2772",
  "FILL_80_2780",
  "FILL_80_2788",
  "FILL_80_2796",
  "FILL_80_3196",
  "FILL_80_3204",
  "FILL_80_3212",
  "FILL_80_3220",
  "FILL_80_3628",
  "FILL_80_3636",
  "FILL_80_3644",
  "FILL_80_3652",
  "FILL_80_4064",
  "FILL_80_4072",
  "FILL_80_634",
  "FILL_80_642",
  "FILL_80_650",
  "FILL_81_1048",
  "FILL_81_1056",
  "FILL_81_1064",
  "FILL_81_1072",
  "FILL_81_1080",
  "FILL_81_1088",
  "FILL_81_1480",
  "FILL_81_1488",
  "FILL_81_1492",
  "FILL_81_186",
  "FILL_81_1894",
  "FILL_81_1902",
  "FILL_81_1910",
  "FILL_81_1918",
  "FILL_81_1926",
  "FILL_81_1934",
  "FILL_81_194",
  "FILL_81_1942",
  "FILL_81_202",
  "FILL_81_210",
  "FILL_81_218",
  "FILL_81_226",
  "FILL_81_2331",
  "FILL_81_2339",
  "FILL_81_2347",
  "FILL_81_2351",
  "FILL_81_2357",
  "FILL_81_2365",
  "FILL_81_2756",
  "FILL_81_2764",
  "FILL_81_2772",
  "FILL_81_2780",
  "FILL_81_2788",
  "FILL_81_2796",
  "FILL_81_2804",
  "FILL_81_3188",
  "FILL_81_3196",
  "FILL_81_3204",
  "FILL_81_3212",
  "FILL_81_3220",
  "FILL_81_3228",
  "FILL_81_3620",
  "FILL_81_3628",
  "FILL_81_3636",
  "FILL_81_3644",
  "FILL_81_3652",
  "FILL_81_3660",
  "FILL_81_4477",
  "FILL_81_4489",
  "FILL_81_4497",
  "FILL_81_4505",
  "FILL_82_1055",
  "FILL_82_1063",
  "FILL_82_1071",
  "FILL_82_1079",
  "FILL_82_1465",
  "FILL_82_1473",
  "FILL_82_1481",
  "FILL_82_1489",
  "FILL_82_1497",
  "FILL_82_1505",
  "FILL_82_1513",
  "FILL_82_1521",
  "FILL_82_1918",
  "FILL_82_1926",
  "FILL_82_194",
  "FILL_82_202",
  "FILL_82_210",
  "FILL_82_218",
  "FILL_82_2329",
  "FILL_82_2337",
  "FILL_82_2345",
  "FILL_82_2353",
  "FILL_82_2361",
  "FILL_82_2369",
  "FILL_82_3196",
  "FILL_82_3204",
  "FILL_82_3212",
  "FILL_82_3220",
  "FILL_82_3628",
  "FILL_82_3636",
  "FILL_82_3644",
  "FILL_82_3652",
  "FILL_82_4492",
  "FILL_82_4500",
  "FILL_82_4508",
  "FILL_82_610",
  "FILL_82_618",
  "FILL_82_626",
  "FILL_82_634",
  "FILL_82_642",
  "FILL_82_650",
  "FILL_82_658",
  "FILL_82_666",
  "FILL_83_210",
  "FILL_83_218",
  "FILL_83_2333",
  "FILL_83_2341",
  "FILL_83_2349",
  "FILL_83_2357",
  "FILL_83_2365",
  "FILL_83_3205",
  "FILL_83_3213",
  "FILL_83_3637",
  "FILL_83_3645",
  "FILL_83_4036",
  "FILL_83_4044",
  "FILL_83_4052",
  "FILL_83_4060",
  "FILL_83_4068",
  "FILL_83_4076",
  "FILL_83_4084",
  "FILL_83_618",
  "FILL_83_626",
  "FILL_83_634",
  "FILL_83_642",
  "FILL_83_650",
  "FILL_83_658",
  "FILL_84_1481",
  "FILL_84_1489",
  "FILL_84_1497",
  "FILL_84_1505",
  "FILL_84_1925",
  "FILL_84_2348",
  "FILL_84_2356",
  "FILL_84_2778",
  "FILL_84_4042",
  "FILL_84_4050",
  "FILL_84_4058",
  "FILL_84_4066",
  "FILL_84_4070",
  "FILL_84_4076",
  "FILL_84_4084",
  "FILL_84_4092",
]
