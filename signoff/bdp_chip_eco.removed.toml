# ------------------------------------------------------------------------------
# bdp_chip_eco.removed.toml : release cells that the ECO removes
# ------------------------------------------------------------------------------

# Written from the patch by make eco-removed

[frozen]
except = [
  # registers removed
  "u_core/u_mbist/checkerboard$_DFFE_PN0P_",
  "u_core/u_mbist/second_op$_DFFE_PN0P_",
  # cells that no longer drive a live load
  "_26926_",
  "_26927_",
  "_26929_",
  "_26930_",
  "_26931_",
  "_26932_",
  "_26933_",
  "_26934_",
  "_28829_",
  "_28831_",
  "_28832_",
  "_28834_",
  "_28835_",
  "_28836_",
  "_28837_",
  "_28838_",
  "_28839_",
  "_28840_",
  "_29083_",
  "_29084_",
  "_29086_",
  "_29087_",
  "_29088_",
  "_29089_",
  "_29090_",
  "_29092_",
  "_29093_",
  "_29094_",
  "_29095_",
  "_29096_",
  "_29097_",
  "_29098_",
  "_29099_",
  "_29100_",
  "_29104_",
  "_29105_",
  "_29106_",
  "_29107_",
  "_29108_",
  "_29109_",
  "_29110_",
  "_29111_",
  "_29112_",
  "_29113_",
  "_29114_",
  "_29115_",
  "_29116_",
  "_29117_",
  "_29118_",
  "_29119_",
  "_29120_",
  "_29121_",
  "_29122_",
  "_29123_",
  "_29124_",
  "_29125_",
  "_29126_",
  "_46387_",
  "_46388_",
  "_46389_",
  "_46390_",
  "_46391_",
  "_46392_",
  "_46393_",
  "_46394_",
  "_46395_",
  "_46396_",
  "_46397_",
  "_46398_",
  "_46399_",
  "_46400_",
  "_46402_",
  "_46403_",
  "_46405_",
  "_46406_",
  "_46407_",
  "_46408_",
  "_46409_",
  "_46410_",
  "_46411_",
  "_46412_",
  "_46413_",
  "_46414_",
  "_48376_",
  "_48377_",
  "_48378_",
  "_48379_",
  "_48381_",
  "_48382_",
  "_48384_",
  "_48385_",
  "_48386_",
  "_48387_",
  "_48388_",
  "_48390_",
  "_48391_",
  "_48392_",
  "_48425_",
  "_48426_",
  "_48427_",
  "_48428_",
  "_48429_",
  "_48430_",
  "_48431_",
  "_48432_",
  "_48433_",
  "_48478_",
  "_48479_",
  "_48482_",
  "_48483_",
  "_48484_",
  "_48485_",
  "_48486_",
  "_48489_",
  "_48490_",
  "_48491_",
  "_48493_",
  "_48496_",
  "_48497_",
  "_48498_",
  "_48503_",
  "_48506_",
  "_48507_",
  "_48508_",
  "_48511_",
  "_48512_",
  "_48513_",
  "_48514_",
  "_48517_",
  "_48518_",
  "_48519_",
  "_48520_",
  "_48521_",
  "_48522_",
  "_48523_",
  "_48524_",
  "_48525_",
  "_48526_",
  "_48529_",
  "_48530_",
  "_48531_",
  "_48532_",
  "_48535_",
  "_48536_",
  "_48537_",
  "_48538_",
  "_48539_",
  "_48540_",
  "_48543_",
  "_48544_",
  "_48546_",
  "_48547_",
  "_48548_",
  "_48549_",
  "_48550_",
  "_48551_",
  "_48552_",
  "_48556_",
  "_48557_",
  "_48558_",
  "_48559_",
  "_48560_",
  "_48561_",
  "_48562_",
  "_48563_",
  "_48564_",
  "_48565_",
  "_48566_",
  "_48567_",
  "_48568_",
  "_48569_",
  "_48570_",
  "_48571_",
  "_48572_",
  "_48573_",
  "_48574_",
  "_48575_",
  "_48576_",
  "_48577_",
  "_48578_",
  "_48579_",
  "_48580_",
  "_48581_",
  "_48582_",
  "_48583_",
  "_48587_",
  "_48588_",
  "_48589_",
  "_48590_",
  "_48591_",
  "_48592_",
  "_48593_",
  "_48594_",
  "_48598_",
  "_48599_",
  "_48600_",
  "_48601_",
  "_48602_",
  "_48603_",
  "_48604_",
  "_48608_",
  "_48609_",
  "_48610_",
  "_48611_",
  "_48612_",
  "_48613_",
  "_48614_",
  "_48618_",
  "_48619_",
  "_48620_",
  "_48621_",
  "_48622_",
  "_48623_",
  "_48624_",
  "_48628_",
  "_48629_",
  "_48630_",
  "_48631_",
  "_48632_",
  "_48633_",
  "_48634_",
  "_48638_",
  "_48639_",
  "_48640_",
  "_48641_",
  "_48642_",
  "_48643_",
  "_48644_",
  "_48645_",
  "_48646_",
  "_48647_",
  "_48648_",
  "_48649_",
  "_48650_",
  "_48651_",
  "_48652_",
  "_48656_",
  "_48657_",
  "_48658_",
  "_48659_",
  "_48660_",
  "_48661_",
  "_48662_",
  "_49327_",
  "_49328_",
  "_49329_",
  "_49330_",
  "_53078_",
  "_53079_",
  "_54173_",
  "_54174_",
  "_54175_",
  "_54176_",
  "_54177_",
  "_54192_",
  "_54193_",
  "_54194_",
  "_54477_",
  "_54525_",
  "_54526_",
  "_54527_",
  "fanout16981",
  "fanout17001",
  "hold16182",
  "hold16183",
  "hold16239",
  "hold16241",
  "load_slew12529",
  "load_slew12750",
  "load_slew12751",
  "load_slew12758",
  "load_slew12760",
  "load_slew12763",
  "load_slew12936",
  "load_slew12943",
  "load_slew12947",
  "load_slew13097",
  "load_slew13099",
  "load_slew13122",
  "load_slew13145",
  "load_slew13146",
  "load_slew13147",
  "load_slew13152",
  "load_slew13153",
  "load_slew13158",
  "load_slew13159",
  "load_slew13229",
  "load_slew13246",
  "load_slew13247",
  "load_slew13248",
  "load_slew13249",
  "load_slew13252",
  "load_slew13253",
  "load_slew13254",
  "load_slew13255",
  "load_slew13310",
  "load_slew13311",
  "load_slew13312",
  "load_slew13350",
  "load_slew13352",
  "load_slew13353",
  "load_slew13354",
  "load_slew13380",
  "load_slew13381",
  "load_slew13444",
  "load_slew13470",
  "load_slew16976",
  "rebuffer10963",
  "rebuffer10966",
  "rebuffer1356",
  "rebuffer1358",
  "rebuffer1359",
  "rebuffer1361",
  "rebuffer1410",
  "rebuffer1415",
  "rebuffer14553",
  "rebuffer14697",
  "rebuffer14698",
  "rebuffer14699",
  "rebuffer14700",
  "rebuffer1472",
  "rebuffer1480",
  "rebuffer1492",
  "rebuffer1494",
  "rebuffer1500",
  "rebuffer1503",
  "rebuffer1572",
  "rebuffer1595",
  "rebuffer2703",
  "rebuffer4383",
  "rebuffer4803",
  "rebuffer4806",
  "rebuffer4849",
  "rebuffer5410",
  "rebuffer5411",
  "rebuffer5517",
  "rebuffer5775",
  "rebuffer5776",
  "rebuffer5777",
  "rebuffer5778",
  "rebuffer5819",
  "rebuffer5976",
  "rebuffer5977",
  "rebuffer5979",
  "rebuffer6204",
  "rebuffer6205",
  "rebuffer6206",
  "rebuffer9395",
  "rebuffer9396",
  "rebuffer9401",
  "rebuffer9403",
  "rebuffer9404",
  "rebuffer9413",
  "rebuffer953",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11638",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11639",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11640",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11641",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11642",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11643",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11675",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11676",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11677",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11678",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11679",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11749",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11750",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11751",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11752",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11753",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11754",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11755",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11756",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11757",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11829",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11830",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11831",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11832",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11833",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11902",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11903",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11904",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11905",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11906",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11907",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11908",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11909",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11910",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_11911",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12051",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12052",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12053",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12054",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12055",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12056",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12057",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12058",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12059",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12060",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12061",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12067",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12068",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12069",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12070",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12071",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12072",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12073",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12074",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12075",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12076",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12077",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12078",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12136",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12137",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12138",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12139",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12140",
  "u_core/u_pod_0/g_banks.u_hist_0/u_macro_12141",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11536",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11537",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11538",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11539",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11540",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11541",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11542",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11543",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11544",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11545",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11546",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11547",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11548",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11549",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11550",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11551",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11552",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11553",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11554",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11555",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11556",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11557",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11558",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11559",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11560",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11561",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11562",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11563",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11564",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11565",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11566",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11567",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11569",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11570",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11571",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11572",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11573",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11574",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11575",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11576",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11577",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11578",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11579",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11580",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11581",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11582",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11583",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11584",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11585",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11586",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11587",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11588",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11589",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11590",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11591",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11592",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11593",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11594",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11595",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11596",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11597",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11598",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11599",
  "u_core/u_pod_0/g_banks.u_hist_1/u_macro_11600",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11601",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11602",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11620",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11621",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11622",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11623",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11634",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11635",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11636",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11637",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11664",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11665",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11666",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11667",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11668",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11669",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11670",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11671",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11672",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11673",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11674",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11739",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11740",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11741",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11742",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11743",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11744",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11745",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11746",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11747",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11824",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11825",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11827",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11828",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11879",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11880",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11881",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11882",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11883",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11884",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11885",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11886",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11887",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11888",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11889",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11890",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11891",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11892",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11893",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11894",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11895",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11896",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11897",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11898",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11899",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11900",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11901",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11978",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11979",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11980",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_11981",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_12048",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_12049",
  "u_core/u_pod_0/g_banks.u_hist_2/u_macro_12050",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11723",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11724",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11725",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11726",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11727",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11813",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11814",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11815",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11816",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11817",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11818",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11858",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11859",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11860",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11861",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11862",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11941",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11942",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11943",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11944",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11945",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11946",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11947",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11948",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11949",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11950",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11951",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_11952",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12006",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12007",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12008",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12009",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12010",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12011",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12012",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12013",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12014",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12015",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12156",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12157",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12158",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12159",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12160",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12161",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12162",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12163",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12164",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12165",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12284",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12285",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12286",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12287",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12288",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12289",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12290",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12291",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12292",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12293",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12313",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12314",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12315",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12316",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12318",
  "u_core/u_pod_1/g_banks.u_hist_3/u_macro_12319",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11722",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11958",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11959",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11960",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11961",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11962",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11963",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11964",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11965",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11966",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11967",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11968",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_11969",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12034",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12035",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12036",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12037",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12038",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12039",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12040",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12041",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12042",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12043",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12044",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12045",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12046",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12047",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12114",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12115",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12116",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12117",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12118",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12119",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12120",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12121",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12122",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12123",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12124",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12125",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12126",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12127",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12128",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12129",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12130",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12131",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12132",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12133",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12134",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12135",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12189",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12190",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12191",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12192",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12193",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12269",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12270",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12271",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12272",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12273",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12274",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12275",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12276",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12277",
  "u_core/u_pod_1/g_banks.u_hist_4/u_macro_12278",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11628",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11629",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11630",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11631",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11632",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11633",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11653",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11654",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11655",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11656",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11657",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11658",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11659",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11660",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11661",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11662",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11663",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11718",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11719",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11720",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11721",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11728",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11729",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11730",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11731",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11732",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11733",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11734",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11735",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11736",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11737",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11738",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11804",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11805",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11806",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11807",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11808",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11809",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11810",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11811",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11812",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11819",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11820",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11821",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11822",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11823",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11868",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11869",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11870",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11871",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11872",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11873",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11874",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11875",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11876",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11877",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11878",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11970",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11971",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11972",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11973",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11974",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11975",
  "u_core/u_pod_1/g_banks.u_hist_5/u_macro_11976",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11686",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11687",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11688",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11689",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11690",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11758",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11759",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11760",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11761",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11762",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11763",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11768",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11769",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11834",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11835",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11836",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11837",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11838",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11853",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11854",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11855",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11856",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11857",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11912",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11913",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11914",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11915",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11916",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11917",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11918",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11919",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11920",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11935",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11936",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11937",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11938",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11939",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11940",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11984",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11985",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11986",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11987",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11988",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11989",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11990",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11991",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11992",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_11993",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12062",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12063",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12064",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12065",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12066",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12079",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12080",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12081",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12082",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12083",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12084",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12142",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12143",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12144",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12145",
  "u_core/u_pod_2/g_banks.u_hist_6/u_macro_12197",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11607",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11608",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11609",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11610",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11611",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11612",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11613",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11614",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11615",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11616",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11617",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11618",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11619",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11648",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11649",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11650",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11651",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11652",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11701",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11702",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11703",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11704",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11705",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11706",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11707",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11708",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11709",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11710",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11711",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11789",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11790",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11791",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11792",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11793",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11794",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11795",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11796",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11797",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11798",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11843",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11844",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11845",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11846",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11847",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11848",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11849",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11850",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11851",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11922",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11923",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11924",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11925",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11926",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11927",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11928",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11929",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11930",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11931",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11932",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11933",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_11934",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_12194",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_12195",
  "u_core/u_pod_2/g_banks.u_hist_7/u_macro_12196",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11603",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11604",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11605",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11606",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11624",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11625",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11626",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11627",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11644",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11645",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11646",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11647",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11680",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11681",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11682",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11683",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11684",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11685",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11691",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11692",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11693",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11694",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11695",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11696",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11697",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11698",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11699",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11700",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11712",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11713",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11714",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11715",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11716",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11717",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11764",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11765",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11766",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11767",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11770",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11771",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11772",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11773",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11774",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11775",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11776",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11777",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11778",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11779",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11780",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11781",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11782",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11783",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11784",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11785",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11786",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11787",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11788",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11800",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11801",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11802",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11803",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11840",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11841",
  "u_core/u_pod_2/g_banks.u_hist_8/u_macro_11921",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11994",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11995",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11996",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11997",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11998",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_11999",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12085",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12086",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12087",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12088",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12089",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12095",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12096",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12097",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12098",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12099",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12146",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12147",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12148",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12149",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12150",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12166",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12167",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12168",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12169",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12170",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12198",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12199",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12201",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12202",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12203",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12204",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12205",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12206",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12207",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12208",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12209",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12210",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12211",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12212",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12213",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12214",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12215",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12221",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12222",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12243",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12244",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12245",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12262",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12263",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12264",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12265",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12266",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12267",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12297",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12298",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12299",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12300",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12301",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12302",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12303",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12304",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12305",
  "u_core/u_pod_3/g_banks.u_hist_10/u_macro_12306",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11799",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11863",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11864",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11865",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11866",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11867",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11953",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11954",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11955",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11956",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_11957",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12018",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12019",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12020",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12021",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12022",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12023",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12024",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12025",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12026",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12171",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12172",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12173",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12174",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12175",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12176",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12177",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12178",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12179",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12180",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12181",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12182",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12183",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12224",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12225",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12226",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12227",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12228",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12229",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12230",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12231",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12232",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12233",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12234",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12235",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12236",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12237",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12238",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12239",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12240",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12241",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12242",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12246",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12247",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12248",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12249",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12250",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12251",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12252",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12253",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12254",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12255",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12256",
  "u_core/u_pod_3/g_banks.u_hist_11/u_macro_12257",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12000",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12001",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12002",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12003",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12004",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12005",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12027",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12028",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12029",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12030",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12031",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12032",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12033",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12090",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12091",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12092",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12093",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12094",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12100",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12101",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12102",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12103",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12104",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12105",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12106",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12107",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12108",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12109",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12110",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12111",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12112",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12113",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12151",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12152",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12153",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12154",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12155",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12184",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12185",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12186",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12187",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12188",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12216",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12217",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12218",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12219",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12220",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12258",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12259",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12260",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12261",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12279",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12280",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12281",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12282",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12283",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12295",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12296",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12307",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12308",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12309",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12310",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12311",
  "u_core/u_pod_3/g_banks.u_hist_9/u_macro_12312",
]
