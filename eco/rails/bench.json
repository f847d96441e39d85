{
  "plusargs": ["+test=rails +case_root=eco/rails/cases/"],
  "data": ["eco/rails/cases"]
}
