49f4e0a9b47af9c1744c2df05fb5acd664ad04fa0f6547537efc1366f7154e4d  build/pawnee_npe/6_final.def
e844ea4144366a31e2b5f073cf888eee5046c8f2e46a8cc1249be240179f7c6a  build/npe_partition/6_final.def
