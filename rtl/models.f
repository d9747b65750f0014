rtl/models/fakeram_256x128.v
rtl/models/fakeram_256x64.v
rtl/models/fakeram7_256x32.v
rtl/models/fakeregfile_64x64.v
