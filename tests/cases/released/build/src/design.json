{
  "top": "sample",
  "files": ["build/src/rtl/sample.v"]
}
