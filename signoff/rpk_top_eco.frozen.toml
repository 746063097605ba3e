# written by flow/rpk_top_eco/frozen.py from build/rpk_top/final.def and build/rpk_top_eco/final.def
# 2317 added (1688 of them fill), 3071 removed (2679 of them fill), 1072 resized (1071 of them fill), 0 moved (0 of them fill); new pins: irq
[frozen]
start = "build/rpk_top/final.odb"
keep = ["outline", "placement", "clock_tree", "pins"]
except = [
  "irq",
  "hold21639",
  "u_apb/_1089_",
  "u_apb/_1090_",
  "u_apb/_1091_",
  "u_apb/_1092_",
  "u_apb/_1093_",
  "u_apb/_1094_",
  "u_apb/_1095_",
  "u_apb/_1096_",
  "u_apb/_1097_",
  "u_apb/_1098_",
  "u_apb/_1099_",
  "u_apb/_1100_",
  "u_apb/_1101_",
  "u_apb/_1104_",
  "u_apb/_1105_",
  "u_apb/_1106_",
  "u_apb/_1108_",
  "u_apb/_1109_",
  "u_apb/_1110_",
  "u_apb/_1111_",
  "u_apb/_1112_",
  "u_apb/_1113_",
  "u_apb/_1114_",
  "u_apb/_1115_",
  "u_apb/_1116_",
  "u_apb/_1117_",
  "u_apb/_1121_",
  "u_apb/_1122_",
  "u_apb/_1124_",
  "u_apb/_1125_",
  "u_apb/_1126_",
  "u_apb/_1127_",
  "u_apb/_1128_",
  "u_apb/_1129_",
  "u_apb/_1130_",
  "u_apb/_1131_",
  "u_apb/_1132_",
  "u_apb/_1133_",
  "u_apb/_1134_",
  "u_apb/_1135_",
  "u_apb/_1136_",
  "u_apb/_1137_",
  "u_apb/_1138_",
  "u_apb/_1139_",
  "u_apb/_1140_",
  "u_apb/_1141_",
  "u_apb/_1142_",
  "u_apb/_1143_",
  "u_apb/_1144_",
  "u_apb/_1145_",
  "u_apb/_1146_",
  "u_apb/_1147_",
  "u_apb/_1148_",
  "u_apb/_1149_",
  "u_apb/_1150_",
  "u_apb/_1151_",
  "u_apb/_1152_",
  "u_apb/_1153_",
  "u_apb/_1157_",
  "u_apb/_1158_",
  "u_apb/_1159_",
  "u_apb/_1160_",
  "u_apb/_1161_",
  "u_apb/_1162_",
  "u_apb/_1163_",
  "u_apb/_1164_",
  "u_apb/_1165_",
  "u_apb/_1166_",
  "u_apb/_1167_",
  "u_apb/_1168_",
  "u_apb/_1169_",
  "u_apb/_1170_",
  "u_apb/_1171_",
  "u_apb/_1172_",
  "u_apb/_1173_",
  "u_apb/_1174_",
  "u_apb/_1175_",
  "u_apb/_1176_",
  "u_apb/_1177_",
  "u_apb/_1178_",
  "u_apb/_1179_",
  "u_apb/_1180_",
  "u_apb/_1181_",
  "u_apb/_1182_",
  "u_apb/_1183_",
  "u_apb/_1184_",
  "u_apb/_1185_",
  "u_apb/_1186_",
  "u_apb/_1187_",
  "u_apb/_1188_",
  "u_apb/_1189_",
  "u_apb/_1190_",
  "u_apb/_1191_",
  "u_apb/_1192_",
  "u_apb/_1193_",
  "u_apb/_1194_",
  "u_apb/_1195_",
  "u_apb/_1198_",
  "u_apb/_1199_",
  "u_apb/_1200_",
  "u_apb/_1201_",
  "u_apb/_1202_",
  "u_apb/_1203_",
  "u_apb/_1204_",
  "u_apb/_1205_",
  "u_apb/_1207_",
  "u_apb/_1208_",
  "u_apb/_1209_",
  "u_apb/_1210_",
  "u_apb/_1211_",
  "u_apb/_1212_",
  "u_apb/_1213_",
  "u_apb/_1214_",
  "u_apb/_1215_",
  "u_apb/_1216_",
  "u_apb/_1228_",
  "u_apb/_1229_",
  "u_apb/_1231_",
  "u_apb/_1232_",
  "u_apb/_1233_",
  "u_apb/_1843_",
  "u_apb/_1844_",
  "u_apb/_1845_",
  "u_apb/_1846_",
  "u_apb/_1847_",
  "u_apb/_1848_",
  "u_apb/_1849_",
  "u_apb/_1850_",
  "u_apb/_1851_",
  "u_apb/_1852_",
  "u_apb/_1853_",
  "u_apb/_1854_",
  "u_apb/_1855_",
  "u_apb/_1856_",
  "u_apb/_1857_",
  "u_apb/_1858_",
  "u_apb/_1859_",
  "u_apb/_1860_",
  "u_apb/_1861_",
  "u_apb/_1872_",
  "u_apb/_1873_",
  "u_apb/_1874_",
  "u_apb/_1875_",
  "u_apb/_1876_",
  "u_apb/_1877_",
  "u_apb/_1878_",
  "u_apb/_1879_",
  "u_apb/_1880_",
  "u_apb/_1881_",
  "u_apb/_1882_",
  "u_apb/_1883_",
  "u_apb/_1884_",
  "u_apb/_1886_",
  "u_apb/_1888_",
  "u_apb/_1889_",
  "u_apb/_1890_",
  "u_apb/_1891_",
  "u_apb/_1892_",
  "u_apb/_1893_",
  "u_apb/_1894_",
  "u_apb/_1895_",
  "u_apb/_1901_",
  "u_apb/_1902_",
  "u_apb/_1912_",
  "u_apb/eco_func_f_fanout25677",
  "u_apb/eco_func_f_fanout25678",
  "u_apb/hold21623",
  "u_apb/hold21626",
  "u_apb/hold21631",
  "u_apb/hold21638",
  "u_apb/hold21645",
  "u_apb/hold21646",
  "u_apb/hold21647",
  "u_apb/hold21653",
  "u_apb/hold21654",
  "u_apb/hold21655",
  "u_apb/hold21669",
  "u_apb/hold21670",
  "u_apb/hold21671",
  "u_apb/hold21687",
  "u_apb/hold21710",
  "u_apb/hold22153",
  "u_apb/hold22154",
  "u_apb/load_slew19450",
  "u_apb/load_slew19452",
  "u_apb/load_slew20901",
  "u_apb/load_slew21040",
  "u_apb/wire19451",
  "u_apb/wire19967",
  "u_apb/wire19968",
  "u_apb/wire19969",
  "u_apb/wire19973",
  "u_apb/wire19974",
  "u_apb/wire19975",
  "u_apb/wire19976",
  "u_apb/wire19977",
  "u_apb/wire19978",
  "u_apb/wire19985",
  "u_apb/wire19986",
  "u_apb/wire20836",
  "u_apb/wire20837",
  "u_apb/wire20838",
  "u_apb/wire20839",
  "u_apb/wire20840",
  "u_apb/wire20841",
  "u_apb/wire20843",
  "u_apb/wire20844",
  "u_apb/wire20845",
  "u_apb/wire20846",
  "u_apb/wire20847",
  "u_apb/wire20848",
  "u_apb/wire20849",
  "u_apb/wire20850",
  "u_apb/wire20851",
  "u_apb/wire20852",
  "u_apb/wire20853",
  "u_apb/wire20854",
  "u_apb/wire20856",
  "u_apb/wire20857",
  "u_apb/wire20858",
  "u_apb/wire20859",
  "u_apb/wire20860",
  "u_apb/wire20861",
  "u_apb/wire20862",
  "u_apb/wire20863",
  "u_apb/wire20864",
  "u_apb/wire20865",
  "u_apb/wire20866",
  "u_apb/wire20867",
  "u_apb/wire20868",
  "u_apb/wire20869",
  "u_apb/wire20870",
  "u_apb/wire20871",
  "u_apb/wire20872",
  "u_apb/wire20873",
  "u_apb/wire20875",
  "u_apb/wire20876",
  "u_apb/wire20877",
  "u_apb/wire20878",
  "u_apb/wire20879",
  "u_apb/wire20880",
  "u_apb/wire20882",
  "u_apb/wire20883",
  "u_apb/wire20884",
  "u_apb/wire20885",
  "u_apb/wire20886",
  "u_apb/wire20887",
  "u_apb/wire20889",
  "u_apb/wire20890",
  "u_apb/wire20891",
  "u_apb/wire20892",
  "u_apb/wire20893",
  "u_apb/wire20894",
  "u_apb/wire20895",
  "u_apb/wire20896",
  "u_apb/wire20897",
  "u_apb/wire20898",
  "u_apb/wire20899",
  "u_apb/wire20900",
  "u_apb/wire20902",
  "u_apb/wire20903",
  "u_apb/wire20904",
  "u_apb/wire20905",
  "u_apb/wire20906",
  "u_apb/wire20907",
  "u_apb/wire20909",
  "u_apb/wire20910",
  "u_apb/wire20911",
  "u_apb/wire20912",
  "u_apb/wire20913",
  "u_apb/wire20914",
  "u_apb/wire20915",
  "u_apb/wire20916",
  "u_apb/wire20917",
  "u_apb/wire20918",
  "u_apb/wire20919",
  "u_apb/wire20920",
  "u_apb/wire20922",
  "u_apb/wire20923",
  "u_apb/wire20924",
  "u_apb/wire20925",
  "u_apb/wire20926",
  "u_apb/wire20927",
  "u_apb/wire20929",
  "u_apb/wire20930",
  "u_apb/wire20931",
  "u_apb/wire20932",
  "u_apb/wire20933",
  "u_apb/wire20934",
  "u_apb/wire20936",
  "u_apb/wire20937",
  "u_apb/wire20938",
  "u_apb/wire20939",
  "u_apb/wire20940",
  "u_apb/wire20941",
  "u_apb/wire20943",
  "u_apb/wire20944",
  "u_apb/wire20945",
  "u_apb/wire20946",
  "u_apb/wire20947",
  "u_apb/wire20948",
  "u_apb/wire20950",
  "u_apb/wire20951",
  "u_apb/wire20952",
  "u_apb/wire20953",
  "u_apb/wire20954",
  "u_apb/wire20955",
  "u_apb/wire20956",
  "u_apb/wire20957",
  "u_apb/wire20958",
  "u_apb/wire20959",
  "u_apb/wire20960",
  "u_apb/wire20961",
  "u_apb/wire20963",
  "u_apb/wire20964",
  "u_apb/wire20965",
  "u_apb/wire20966",
  "u_apb/wire20967",
  "u_apb/wire20968",
  "u_apb/wire20969",
  "u_apb/wire20970",
  "u_apb/wire20971",
  "u_apb/wire20972",
  "u_apb/wire20973",
  "u_apb/wire20974",
  "u_apb/wire20976",
  "u_apb/wire20977",
  "u_apb/wire20978",
  "u_apb/wire20979",
  "u_apb/wire20980",
  "u_apb/wire20981",
  "u_apb/wire20982",
  "u_apb/wire20983",
  "u_apb/wire20984",
  "u_apb/wire20985",
  "u_apb/wire20986",
  "u_apb/wire20987",
  "u_apb/wire20989",
  "u_apb/wire20990",
  "u_apb/wire20991",
  "u_apb/wire20992",
  "u_apb/wire20993",
  "u_apb/wire20994",
  "u_apb/wire20996",
  "u_apb/wire20997",
  "u_apb/wire20998",
  "u_apb/wire20999",
  "u_apb/wire21000",
  "u_apb/wire21001",
  "u_apb/wire21003",
  "u_apb/wire21004",
  "u_apb/wire21005",
  "u_apb/wire21006",
  "u_apb/wire21007",
  "u_apb/wire21008",
  "u_apb/wire21009",
  "u_apb/wire21010",
  "u_apb/wire21011",
  "u_apb/wire21012",
  "u_apb/wire21013",
  "u_apb/wire21014",
  "u_apb/wire21015",
  "u_apb/wire21016",
  "u_apb/wire21017",
  "u_apb/wire21018",
  "u_apb/wire21019",
  "u_apb/wire21020",
  "u_apb/wire21021",
  "u_apb/wire21022",
  "u_apb/wire21023",
  "u_apb/wire21024",
  "u_apb/wire21025",
  "u_apb/wire21026",
  "u_apb/wire21027",
  "u_apb/wire21028",
  "u_apb/wire21029",
  "u_apb/wire21030",
  "u_apb/wire21031",
  "u_apb/wire21032",
  "u_apb/wire21034",
  "u_apb/wire21035",
  "u_apb/wire21036",
  "u_apb/wire21037",
  "u_apb/wire21038",
  "u_apb/wire21039",
  "u_apb/wire21041",
  "u_apb/wire21042",
  "u_apb/wire21043",
  "u_apb/wire21044",
  "u_apb/wire21045",
  "u_apb/wire21046",
  "u_apb/int_enable\\[1\\]",
  "u_apb/int_enable\\[2\\]",
  "u_apb/int_enable\\[3\\]",
  "u_apb/irq",
  "u_apb/lrst_before\\[0\\]",
  "u_apb/lrst_before\\[1\\]",
]
reason = "release 1.1 adds the error interrupt as an ECO on release 1.0's final top: the cones of the changed and new registers of u_apb come in as new cells, with the buffers that their repair adds, and the gates that only the old cones read are removed; released cells on rewired nets may be resized in place; the 6 new flops are new sinks of error[1]'s clock net; irq is a new port"
